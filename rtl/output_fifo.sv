// Small FIFO with a registered head
module output_fifo #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 3
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  localparam int ROWS = DEPTH - 1;
  localparam int ROW_BITS = (ROWS > 1) ? $clog2(ROWS) : 1;
  localparam int COUNT_BITS = $clog2(ROWS + 1);

  logic [WIDTH-1:0]      rows [ROWS];
  logic [ROWS-1:0]       row_clk;
  logic [ROW_BITS-1:0]   write_row;
  logic [ROW_BITS-1:0]   read_row;
  logic [COUNT_BITS-1:0] stored;
  logic                  pop;
  logic                  head_from_push;
  logic                  head_from_row;
  logic                  row_write;
  logic                  head_clk;

  // route the pushed item to the head or to a row
  assign pop = out_valid & out_ready;
  assign head_from_push = push & (~out_valid | (pop & (stored == '0)));
  assign head_from_row = pop & (stored != '0);
  assign row_write = push & ~head_from_push;

  // advance the row pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_row <= '0;
      read_row <= '0;
      stored <= '0;
      out_valid <= 1'b0;
    end else begin
      if (row_write) begin
        write_row <= (write_row == ROW_BITS'(ROWS - 1)) ? '0 : write_row + 1'b1;
      end
      if (head_from_row) begin
        read_row <= (read_row == ROW_BITS'(ROWS - 1)) ? '0 : read_row + 1'b1;
      end
      stored <= stored + COUNT_BITS'(row_write) - COUNT_BITS'(head_from_row);
      if (head_from_push | head_from_row) begin
        out_valid <= 1'b1;
      end else if (pop) begin
        out_valid <= 1'b0;
      end
    end
  end

  // write the rows
  for (genvar row = 0; row < ROWS; row++) begin : g_row
    clock_gate u_row_gate (
      .clk(clk),
      .enable(row_write && write_row == ROW_BITS'(row)),
      .test_enable(scan_en),
      .gated_clk(row_clk[row])
    );

    logic [WIDTH-1:0] data;

    always_ff @(posedge row_clk[row]) begin
      data <= push_data;
    end

    assign rows[row] = data;
  end

  // load the head register
  clock_gate u_head_gate (
    .clk(clk),
    .enable(head_from_push | head_from_row),
    .test_enable(scan_en),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    out_data <= head_from_row ? rows[read_row] : push_data;
  end

  // The owner pushes only against credits, so a row is always free.
  property no_overflow;
    @(posedge clk) disable iff (!rst_n) row_write |-> (stored < COUNT_BITS'(ROWS));
  endproperty

  assert property (no_overflow);

endmodule
