// Scan output multiplexer
module scan_mux (
  input  logic functional,
  input  logic chain,
  input  logic scan_en,
  output logic out
);

  sg13g2_mux2_1 u_cell (
    .A0(functional),
    .A1(chain),
    .S(scan_en),
    .X(out)
  );

endmodule
