// LLR port output registers
module llr_tx (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       llr_valid_int,
  input  logic [7:0] llr_pair,
  input  logic       llr_block_start_int,
  output logic [7:0] llr_data,
  output logic       llr_valid,
  output logic       llr_block_start
);

  logic [7:0] data_q;
  logic       valid_q;
  logic       block_start_q;

  // register the outputs beside the east pads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_q <= '0;
      valid_q <= 1'b0;
      block_start_q <= 1'b0;
    end else begin
      data_q <= llr_pair;
      valid_q <= llr_valid_int;
      block_start_q <= llr_block_start_int & llr_valid_int;
    end
  end

  assign llr_valid = valid_q;
  assign llr_block_start = block_start_q;
  assign llr_data[7:4] = data_q[7:4];

  // share llr_data[3:0] with the scan outputs
  // The chain inputs are tied low here and rewired when the layout stitches the chains.
  scan_mux u_scan_mux0 (
    .functional(data_q[0]),
    .chain(1'b0),
    .scan_en(scan_en),
    .out(llr_data[0])
  );

  scan_mux u_scan_mux1 (
    .functional(data_q[1]),
    .chain(1'b0),
    .scan_en(scan_en),
    .out(llr_data[1])
  );

  scan_mux u_scan_mux2 (
    .functional(data_q[2]),
    .chain(1'b0),
    .scan_en(scan_en),
    .out(llr_data[2])
  );

  scan_mux u_scan_mux3 (
    .functional(data_q[3]),
    .chain(1'b0),
    .scan_en(scan_en),
    .out(llr_data[3])
  );

endmodule
