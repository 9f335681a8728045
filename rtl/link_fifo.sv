// Link clock-crossing FIFO
module link_fifo (
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        wr_clk,
  input  logic        wr_rst_n,
  output logic        wr_side_rst_n,
  input  logic        wr_valid,
  output logic        wr_ready,
  input  logic [49:0] wr_data,
  input  logic        rd_clk,
  input  logic        rd_rst_n,
  output logic        rd_valid,
  output logic [49:0] rd_data,
  input  logic        rd_pop
);

  localparam int DEPTH = 16;
  localparam int POINTER_WIDTH = 5;

  logic [49:0] storage [DEPTH];
  logic [DEPTH-1:0] row_clk;

  logic read_reset_in_write_n;
  logic write_reset_in_read_n;
  logic write_side_rst_n;
  logic read_side_rst_n;

  logic [POINTER_WIDTH-1:0] write_binary;
  logic [POINTER_WIDTH-1:0] write_gray;
  logic [POINTER_WIDTH-1:0] write_binary_next;
  logic [POINTER_WIDTH-1:0] read_gray_in_write;
  logic                     write_enabled;
  logic                     full;
  logic                     push;

  logic [POINTER_WIDTH-1:0] read_binary;
  logic [POINTER_WIDTH-1:0] read_gray;
  logic [POINTER_WIDTH-1:0] read_binary_next;
  logic [POINTER_WIDTH-1:0] write_gray_in_read;
  logic                     read_enabled;
  logic                     empty;
  logic                     fetch;
  logic                     output_clk;

  // hold each side in reset while the other side is in reset
  reset_sync u_read_reset_sync (
    .clk(wr_clk),
    .rst_n_in(rd_rst_n),
    .test_mode(test_mode),
    .rst_n_out(read_reset_in_write_n)
  );

  reset_sync u_write_reset_sync (
    .clk(rd_clk),
    .rst_n_in(wr_rst_n),
    .test_mode(test_mode),
    .rst_n_out(write_reset_in_read_n)
  );

  assign write_side_rst_n = wr_rst_n & read_reset_in_write_n;
  assign read_side_rst_n = rd_rst_n & write_reset_in_read_n;

  // release the word assembly with the write side
  // An entry formed while the write side is held would otherwise wait in the assembly's output
  // register and enter the FIFO after the release.
  assign wr_side_rst_n = write_side_rst_n;

  // advance the write pointer
  sync_2ff #(
    .WIDTH(POINTER_WIDTH)
  ) u_read_pointer_sync (
    .clk(wr_clk),
    .rst_n(write_side_rst_n),
    .d(read_gray),
    .q(read_gray_in_write)
  );

  assign full = write_gray == {~read_gray_in_write[4:3], read_gray_in_write[2:0]};
  assign wr_ready = write_enabled & ~full;
  assign push = wr_valid & wr_ready;
  assign write_binary_next = write_binary + POINTER_WIDTH'(1);

  always_ff @(posedge wr_clk or negedge write_side_rst_n) begin
    if (!write_side_rst_n) begin
      write_enabled <= 1'b0;
      write_binary <= '0;
      write_gray <= '0;
    end else begin
      write_enabled <= 1'b1;
      if (push) begin
        write_binary <= write_binary_next;
        write_gray <= write_binary_next ^ (write_binary_next >> 1);
      end
    end
  end

  // write the storage rows
  for (genvar row = 0; row < DEPTH; row++) begin : g_row
    clock_gate u_row_gate (
      .clk(wr_clk),
      .enable(push && write_binary[3:0] == row),
      .test_enable(scan_en),
      .gated_clk(row_clk[row])
    );

    logic [49:0] data;

    always_ff @(posedge row_clk[row]) begin
      data <= wr_data;
    end

    assign storage[row] = data;
  end

  // advance the read pointer
  sync_2ff #(
    .WIDTH(POINTER_WIDTH)
  ) u_write_pointer_sync (
    .clk(rd_clk),
    .rst_n(read_side_rst_n),
    .d(write_gray),
    .q(write_gray_in_read)
  );

  assign empty = read_gray == write_gray_in_read;
  assign fetch = read_enabled & ~empty & (~rd_valid | rd_pop);
  assign read_binary_next = read_binary + POINTER_WIDTH'(1);

  always_ff @(posedge rd_clk or negedge read_side_rst_n) begin
    if (!read_side_rst_n) begin
      read_enabled <= 1'b0;
      read_binary <= '0;
      read_gray <= '0;
      rd_valid <= 1'b0;
    end else begin
      read_enabled <= 1'b1;
      if (fetch) begin
        read_binary <= read_binary_next;
        read_gray <= read_binary_next ^ (read_binary_next >> 1);
        rd_valid <= 1'b1;
      end else if (rd_pop) begin
        rd_valid <= 1'b0;
      end
    end
  end

  // load the output register
  clock_gate u_output_gate (
    .clk(rd_clk),
    .enable(fetch),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    rd_data <= storage[read_binary[3:0]];
  end

endmodule
