// Memory BIST controller
module mem_bist
  import demod_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_mode,
  input  logic                     start,
  input  logic [BIST_MEMORIES-1:0] mask,
  input  logic [BIST_MEMORIES-1:0] fail_in,
  output bist_bus_t                bus,
  output logic [BIST_MEMORIES-1:0] select,
  output logic [BIST_MEMORIES-1:0] fail,
  output logic                     busy,
  output logic                     done,
  output logic                     overlap
);

  typedef enum logic [1:0] {
    IDLE,
    ENTRY,
    RUN,
    EXIT
  } state_t;

  localparam logic [1:0] LAST_PASS = 2'd2;

  state_t                     state;
  logic [3:0]                 delay;
  logic [1:0]                 pass;
  logic [2:0]                 element;
  logic [1:0]                 operation;
  logic [BIST_ADDR_WIDTH-1:0] address;
  logic [BIST_ADDR_WIDTH-1:0] last_address;
  logic                       empty;

  // size the address range by the largest selected memory
  always_comb begin
    empty = 1'b0;
    if (|mask[4:0]) begin
      last_address = 11'd2047;
    end else if (|mask[7:5]) begin
      last_address = 11'd1023;
    end else if (|mask[9:8]) begin
      last_address = 11'd511;
    end else begin
      last_address = 11'd0;
      empty = 1'b1;
    end
  end

  logic [BIST_ADDR_WIDTH-1:0] top_address;
  logic                       top_empty;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select <= '0;
      top_address <= '0;
      top_empty <= 1'b0;
    end else if (start && state == IDLE) begin
      select <= mask;
      top_address <= last_address;
      top_empty <= empty;
    end
  end

  // decode the current operation
  logic       op_write;
  logic       op_read;
  logic       op_value;
  logic [1:0] op_mask;
  logic [1:0] op_pattern;
  logic       op_last;
  logic       element_last;
  logic       next_down;
  logic       down;

  always_comb begin
    op_write = 1'b0;
    op_read = 1'b0;
    op_value = 1'b0;
    op_mask = 2'b11;
    op_pattern = 2'b00;
    op_last = 1'b0;
    element_last = 1'b0;
    down = 1'b0;
    next_down = 1'b0;
    if (pass != LAST_PASS) begin
      case (element)
        3'd0: begin
          op_write = 1'b1;
          op_last = 1'b1;
        end
        3'd1, 3'd2, 3'd3, 3'd4: begin
          op_read = (operation == 2'd0);
          op_write = (operation == 2'd1);
          op_value = ~element[0] ^ (operation == 2'd1);
          op_last = (operation == 2'd1);
          down = (element == 3'd3 || element == 3'd4);
          next_down = (element == 3'd2 || element == 3'd3);
        end
        default: begin
          op_read = 1'b1;
          op_last = 1'b1;
          element_last = 1'b1;
        end
      endcase

      // Each pair of words shares a row of cells with its bits interleaved, so a word of the
      // checkerboard repeats one bit, a[0] ^ a[1], and its neighbours in the row and column differ.
      if (pass == 2'd1) begin
        op_pattern = {2{address[0] ^ address[1] ^ op_value}};
      end else begin
        op_pattern = {2{op_value}};
      end
    end else begin
      case (element)
        3'd0: begin
          op_write = 1'b1;
          op_last = 1'b1;
        end
        3'd1: begin
          op_write = (operation == 2'd0);
          op_read = (operation == 2'd1);
          op_pattern = (operation == 2'd0) ? 2'b11 : 2'b01;
          op_mask = (operation == 2'd0) ? 2'b01 : 2'b11;
          op_last = (operation == 2'd1);
        end
        default: begin
          op_write = (operation != 2'd2);
          op_read = (operation == 2'd2);
          case (operation)
            2'd0: begin
              op_pattern = 2'b00;
              op_mask = 2'b01;
            end
            2'd1: begin
              op_pattern = 2'b11;
              op_mask = 2'b10;
            end
            default: begin
              op_pattern = 2'b10;
              op_mask = 2'b11;
            end
          endcase
          op_last = (operation == 2'd2);
          element_last = 1'b1;
        end
      endcase
    end
  end

  logic address_end;
  logic test_end;

  assign address_end = down ? (address == '0) : (address == top_address);
  assign test_end = (pass == LAST_PASS) && element_last && op_last && address_end;

  // step the sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass <= '0;
      element <= '0;
      operation <= '0;
      address <= '0;
    end else if (state == IDLE) begin
      pass <= '0;
      element <= '0;
      operation <= '0;
      address <= '0;
    end else if (state == RUN) begin
      if (!op_last) begin
        operation <= operation + 2'd1;
      end else if (!address_end) begin
        operation <= '0;
        address <= down ? address - 11'd1 : address + 11'd1;
      end else begin
        operation <= '0;
        address <= next_down ? top_address : '0;
        if (element_last) begin
          pass <= pass + 2'd1;
          element <= '0;
        end else begin
          element <= element + 3'd1;
        end
      end
    end
  end

  // synchronize test_mode to the test
  // The wrappers gate their compares with this copy as well as with the pin, so a capture row
  // loaded through the bypass is never compared after test_mode falls.
  logic test_mode_sync;

  sync_2ff u_test_mode_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(test_mode),
    .q(test_mode_sync)
  );

  // run entry, operations and exit
  // The exit wait covers the compare pipeline and pads the test to 26 N + 16 cycles.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      delay <= '0;
      busy <= 1'b0;
      done <= 1'b0;
      bus <= '0;
    end else begin
      bus.test_mode_sync <= test_mode_sync;
      bus.clear <= 1'b0;
      bus.write <= 1'b0;
      bus.read <= 1'b0;
      bus.compare <= 1'b0;
      if (state != IDLE) begin
        delay <= delay + 4'd1;
      end
      case (state)
        IDLE: begin
          if (start) begin
            state <= ENTRY;
            delay <= '0;
            busy <= 1'b1;
            done <= 1'b0;
            bus.hold <= 1'b1;
            bus.clear <= 1'b1;
          end
        end
        ENTRY: begin
          if (delay == 4'd1) begin
            bus.enable <= 1'b1;
          end
          if (delay == 4'd2) begin
            state <= top_empty ? EXIT : RUN;
            delay <= '0;
          end
        end
        RUN: begin
          bus.write <= op_write;
          bus.read <= op_read;
          bus.compare <= op_read;
          bus.address <= address;
          bus.data <= op_pattern;
          bus.mask <= op_mask;
          if (test_end) begin
            state <= EXIT;
            delay <= '0;
          end
        end
        default: begin
          if (delay == 4'd1) begin
            bus.enable <= 1'b0;
          end
          if (delay == 4'd3) begin
            bus.hold <= 1'b0;
          end
          if (delay == 4'd12) begin
            state <= IDLE;
            busy <= 1'b0;
            done <= 1'b1;
          end
        end
      endcase
    end
  end

  // flag a test that test_mode overlaps
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overlap <= 1'b0;
    end else if (start && state == IDLE) begin
      overlap <= 1'b0;
    end else if (busy && test_mode_sync) begin
      overlap <= 1'b1;
    end
  end

  // collect the fail flags
  // The wrappers clear their flags one edge after the start, so the first two edges load zeros.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= '0;
    end else if ((start && state == IDLE) || bus.clear) begin
      fail <= '0;
    end else begin
      fail <= fail_in;
    end
  end

endmodule
