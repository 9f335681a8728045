// Pilot history macro
module sram_512x64
  import demod_pkg::*;
(
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [8:0]  addr,
  input  logic [63:0] din,
  input  logic [63:0] bm,
  output logic [63:0] dout,
  input  bist_bus_t   bist,
  input  logic        bist_select,
  output logic        bist_fail
);

  // register the test bus beside the pins
  logic       bist_hold;
  logic       bist_enable;
  logic       bist_access;
  logic       bist_write;
  logic       bist_read;
  logic       bist_compare;
  logic [8:0] bist_address;
  logic [1:0] bist_data;
  logic [1:0] bist_mask;
  logic       bist_in_range;

  assign bist_in_range = (bist.address[10:9] == '0);

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bist_hold <= 1'b0;
      bist_enable <= 1'b0;
      bist_access <= 1'b0;
      bist_write <= 1'b0;
      bist_read <= 1'b0;
      bist_compare <= 1'b0;
      bist_address <= '0;
      bist_data <= '0;
      bist_mask <= '0;
    end else begin
      bist_hold <= bist.hold;
      bist_enable <= bist.enable & bist_select;
      bist_access <= bist_select & bist_in_range & (bist.write | bist.read);
      bist_write <= bist.write;
      bist_read <= bist.read;
      bist_compare <= bist_select & bist_in_range & bist.compare;
      bist_address <= bist.address[8:0];
      bist_data <= bist.data;
      bist_mask <= bist.mask;
    end
  end

  // keep the macro idle during scan shift and the test hold
  logic macro_enable;
  logic       bist_macro_enable;
  assign macro_enable = men & ~scan_en & ~bist_hold;
  assign bist_macro_enable = bist_access & ~scan_en;

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(macro_enable),
    .A_WEN(wen),
    .A_REN(ren),
    .A_ADDR(addr),
    .A_DIN(din),
    .A_DLY(1'b1),
    .A_DOUT(dout),
    .A_BM(bm),
    .A_BIST_CLK(clk),
    .A_BIST_EN(bist_enable),
    .A_BIST_MEN(bist_macro_enable),
    .A_BIST_WEN(bist_write),
    .A_BIST_REN(bist_read),
    .A_BIST_ADDR(bist_address),
    .A_BIST_DIN({32{bist_data}}),
    .A_BIST_BM({32{bist_mask}})
  );

  // compare A_DOUT in the cycle after the read
  logic       bist_check;
  logic [1:0] bist_expected;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bist_check <= 1'b0;
      bist_expected <= '0;
      bist_fail <= 1'b0;
    end else begin
      bist_check <= bist_compare;
      bist_expected <= bist_data;
      if (bist.clear) begin
        bist_fail <= 1'b0;
      end else if (bist_check && dout != {32{bist_expected}}) begin
        bist_fail <= 1'b1;
      end
    end
  end

  // check that no access surrounds a change of A_BIST_EN
  // The macro allows no read or write in the cycle before, of and after the change.
  logic macro_access;
  assign macro_access = macro_enable | bist_macro_enable;

  bist_enable_quiet: assert property (@(posedge clk) disable iff (!core_rst_n)
    $changed(bist_enable) |-> !$past(macro_access) && !macro_access);
  bist_enable_quiet_after: assert property (@(posedge clk) disable iff (!core_rst_n)
    $past(bist_enable) != $past(bist_enable, 2) |-> !macro_access);

endmodule
