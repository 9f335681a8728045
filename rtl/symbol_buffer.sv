// Symbol buffer
module symbol_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        sbw_valid,
  output logic        sbw_ready,
  input  logic [63:0] sbw_word,
  output logic        sbr_valid,
  input  logic        sbr_ready,
  output logic [63:0] sbr_word,
  input  demod_pkg::bist_bus_t bist,
  input  logic [2:0]  bist_select,
  output logic [2:0]  bist_fail
);

  localparam int BANKS = 3;
  localparam int CAPACITY = 3072;
  localparam int OUTPUT_DEPTH = 3;

  // write side
  logic [1:0]  write_bank;
  logic [9:0]  write_index;
  logic        write_pending;
  logic [1:0]  pending_bank;
  logic [9:0]  pending_index;
  logic [63:0] pending_word;
  logic        accept;
  logic        pending_clk;

  // read side
  logic [1:0]  read_bank;
  logic [9:0]  read_index;
  logic        read_pending;
  logic [1:0]  access_bank;
  logic [9:0]  access_index;
  logic        capture;
  logic [1:0]  capture_bank;
  logic        issue;
  logic        clash;
  logic        available;
  logic [1:0]  credits;
  logic        pop;

  logic [11:0] occupancy;
  logic [11:0] occupancy_next;

  logic [2:0]  bank_men;
  logic [2:0]  bank_wen;
  logic [2:0]  bank_ren;
  logic [9:0]  bank_addr [BANKS];
  logic [63:0] bank_dout [BANKS];
  logic [63:0] read_word;

  // accept a word into the write register
  assign accept = sbw_valid & sbw_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_bank <= 2'd0;
      write_index <= 10'd0;
      write_pending <= 1'b0;
      pending_bank <= 2'd0;
      pending_index <= 10'd0;
    end else begin
      write_pending <= accept;
      if (accept) begin
        pending_bank <= write_bank;
        pending_index <= write_index;
        if (write_bank == 2'd2) begin
          write_bank <= 2'd0;
          write_index <= write_index + 10'd1;
        end else begin
          write_bank <= write_bank + 2'd1;
        end
      end
    end
  end

  clock_gate u_pending_gate (
    .clk(clk),
    .enable(accept),
    .test_enable(scan_en),
    .gated_clk(pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_word <= sbw_word;
  end

  // track the fill level
  // A word counts from its acceptance until its read is issued, and the register
  // write always reaches its bank in the next cycle.
  assign available = (occupancy > 12'(write_pending));
  assign occupancy_next = occupancy + 12'(accept) - 12'(issue);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      occupancy <= 12'd0;
      sbw_ready <= 1'b0;
    end else begin
      occupancy <= occupancy_next;
      sbw_ready <= occupancy_next < 12'(CAPACITY);
    end
  end

  // issue reads in order
  // A read that would meet the next cycle's write in its bank waits one cycle, so the write goes first.
  assign pop = sbr_valid & sbr_ready;
  assign clash = accept & (write_bank == read_bank);
  assign issue = available & ((credits != 2'd0) | pop) & ~clash;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_bank <= 2'd0;
      read_index <= 10'd0;
      read_pending <= 1'b0;
      access_bank <= 2'd0;
      access_index <= 10'd0;
      capture <= 1'b0;
      capture_bank <= 2'd0;
      credits <= 2'(OUTPUT_DEPTH);
    end else begin
      read_pending <= issue;
      capture <= read_pending;
      capture_bank <= access_bank;
      credits <= credits - 2'(issue) + 2'(pop);
      if (issue) begin
        access_bank <= read_bank;
        access_index <= read_index;
        if (read_bank == 2'd2) begin
          read_bank <= 2'd0;
          read_index <= read_index + 10'd1;
        end else begin
          read_bank <= read_bank + 2'd1;
        end
      end
    end
  end

  // drive the bank ports
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic write_here;
    logic read_here;

    assign write_here = write_pending & (pending_bank == 2'(bank));
    assign read_here = read_pending & (access_bank == 2'(bank));
    assign bank_men[bank] = write_here | read_here;
    assign bank_wen[bank] = write_here;
    assign bank_ren[bank] = read_here;
    assign bank_addr[bank] = write_here ? pending_index : access_index;
  end

  sram_1024x64 u_symbol_buf0 (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .men(bank_men[0]),
    .wen(bank_wen[0]),
    .ren(bank_ren[0]),
    .addr(bank_addr[0]),
    .din(pending_word),
    .bm({64{1'b1}}),
    .dout(bank_dout[0]),
    .bist(bist),
    .bist_select(bist_select[0]),
    .bist_fail(bist_fail[0])
  );

  sram_1024x64 u_symbol_buf1 (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .men(bank_men[1]),
    .wen(bank_wen[1]),
    .ren(bank_ren[1]),
    .addr(bank_addr[1]),
    .din(pending_word),
    .bm({64{1'b1}}),
    .dout(bank_dout[1]),
    .bist(bist),
    .bist_select(bist_select[1]),
    .bist_fail(bist_fail[1])
  );

  sram_1024x64 u_symbol_buf2 (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .men(bank_men[2]),
    .wen(bank_wen[2]),
    .ren(bank_ren[2]),
    .addr(bank_addr[2]),
    .din(pending_word),
    .bm({64{1'b1}}),
    .dout(bank_dout[2]),
    .bist(bist),
    .bist_select(bist_select[2]),
    .bist_fail(bist_fail[2])
  );

  // select the returning bank
  always_comb begin
    case (capture_bank)
      2'd1: read_word = bank_dout[1];
      2'd2: read_word = bank_dout[2];
      default: read_word = bank_dout[0];
    endcase
  end

  output_fifo #(
    .WIDTH(64),
    .DEPTH(OUTPUT_DEPTH)
  ) u_output_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(capture),
    .push_data(read_word),
    .out_valid(sbr_valid),
    .out_ready(sbr_ready),
    .out_data(sbr_word)
  );

  // check that a write and a read never share a bank in one cycle
  property one_access_per_bank;
    @(posedge clk) disable iff (!rst_n) !(write_pending && read_pending && pending_bank == access_bank);
  endproperty

  assert property (one_access_per_bank);

endmodule
