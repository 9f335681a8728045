// REVISION straps
module revision_straps (
  output logic [7:0] revision
);

  logic [7:0] tie_high;
  logic [7:0] tie_low;

  // strap each bit to one of its two tie cells
  // Value 0x03. The other tie cell of each bit is unused but kept, so that a metal change can
  // move the buffer's input to it and flip that bit alone.
  sg13g2_tiehi u_tie_high_0 (.L_HI(tie_high[0]));
  sg13g2_tielo u_tie_low_0 (.L_LO(tie_low[0]));
  sg13g2_buf_1 u_bit_0 (.A(tie_high[0]), .X(revision[0]));

  sg13g2_tiehi u_tie_high_1 (.L_HI(tie_high[1]));
  sg13g2_tielo u_tie_low_1 (.L_LO(tie_low[1]));
  sg13g2_buf_1 u_bit_1 (.A(tie_high[1]), .X(revision[1]));

  sg13g2_tiehi u_tie_high_2 (.L_HI(tie_high[2]));
  sg13g2_tielo u_tie_low_2 (.L_LO(tie_low[2]));
  sg13g2_buf_1 u_bit_2 (.A(tie_low[2]), .X(revision[2]));

  sg13g2_tiehi u_tie_high_3 (.L_HI(tie_high[3]));
  sg13g2_tielo u_tie_low_3 (.L_LO(tie_low[3]));
  sg13g2_buf_1 u_bit_3 (.A(tie_low[3]), .X(revision[3]));

  sg13g2_tiehi u_tie_high_4 (.L_HI(tie_high[4]));
  sg13g2_tielo u_tie_low_4 (.L_LO(tie_low[4]));
  sg13g2_buf_1 u_bit_4 (.A(tie_low[4]), .X(revision[4]));

  sg13g2_tiehi u_tie_high_5 (.L_HI(tie_high[5]));
  sg13g2_tielo u_tie_low_5 (.L_LO(tie_low[5]));
  sg13g2_buf_1 u_bit_5 (.A(tie_low[5]), .X(revision[5]));

  sg13g2_tiehi u_tie_high_6 (.L_HI(tie_high[6]));
  sg13g2_tielo u_tie_low_6 (.L_LO(tie_low[6]));
  sg13g2_buf_1 u_bit_6 (.A(tie_low[6]), .X(revision[6]));

  sg13g2_tiehi u_tie_high_7 (.L_HI(tie_high[7]));
  sg13g2_tielo u_tie_low_7 (.L_LO(tie_low[7]));
  sg13g2_buf_1 u_bit_7 (.A(tie_low[7]), .X(revision[7]));

endmodule
