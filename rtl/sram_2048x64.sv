// Deinterleaver bank macro
module sram_2048x64
  import demod_pkg::*;
(
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [10:0] addr,
  input  logic [63:0] din,
  input  logic [63:0] bm,
  output logic [63:0] dout,
  input  logic [63:0] dout_q,
  input  bist_bus_t   bist,
  input  logic        bist_select,
  output logic        bist_fail
);

  logic        macro_enable;
  logic [63:0] macro_dout;
  logic        bist_hold;
  logic        bist_enable;
  logic        bist_macro_enable;
  logic        bist_write;
  logic        bist_read;
  logic [10:0] bist_address;
  logic [63:0] bist_din;
  logic [63:0] bist_bm;

  // memory test port
  // The crossbar's dout_q loads every cycle, so a read at the BIST pins reaches it two edges
  // later and the compare follows one edge after that.
  sram_test_port #(
    .ADDR_WIDTH(11),
    .COMPARE_DELAY(2)
  ) u_test_port (
    .clk(clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .bist(bist),
    .bist_select(bist_select),
    .bist_fail(bist_fail),
    .macro_enable(macro_enable),
    .read_data(dout_q),
    .bist_hold(bist_hold),
    .bist_enable(bist_enable),
    .bist_macro_enable(bist_macro_enable),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_address(bist_address),
    .bist_din(bist_din),
    .bist_bm(bist_bm)
  );

  // keep the macro idle during scan shift and the test hold
  assign macro_enable = men & ~scan_en & ~bist_hold;

  RM_IHPSG13_1P_2048x64_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(macro_enable),
    .A_WEN(wen),
    .A_REN(ren),
    .A_ADDR(addr),
    .A_DIN(din),
    .A_DLY(1'b1),
    .A_DOUT(macro_dout),
    .A_BM(bm),
    .A_BIST_CLK(clk),
    .A_BIST_EN(bist_enable),
    .A_BIST_MEN(bist_macro_enable),
    .A_BIST_WEN(bist_write),
    .A_BIST_REN(bist_read),
    .A_BIST_ADDR(bist_address),
    .A_BIST_DIN(bist_din),
    .A_BIST_BM(bist_bm)
  );

  // bypass the macro in test mode
  // Scan capture cannot predict A_DOUT, so the core takes din with the address and the write
  // enable folded in by XOR instead. The chains control that value, and the fold lets the
  // capture observe the address and write enable too.
  assign dout = test_mode ? din ^ 64'({wen, addr}) : macro_dout;

endmodule
