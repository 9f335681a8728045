// Reset synchronizer
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic [1:0] stage;

  // assert at once, release after two edges
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  // pass the raw reset through in test mode
  // A multiplexer cell is placed so that the bypass cannot be rebuilt from gates that glitch.
  sg13g2_mux2_1 u_bypass (
    .A0(stage[1]),
    .A1(rst_n_in),
    .S(test_mode),
    .X(rst_n_out)
  );

endmodule
