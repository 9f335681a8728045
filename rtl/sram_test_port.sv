// SRAM memory-test port
module sram_test_port
  import demod_pkg::*;
#(
  parameter int ADDR_WIDTH = 11,
  parameter int COMPARE_DELAY = 1
) (
  input  logic                  clk,
  input  logic                  core_rst_n,
  input  logic                  scan_en,
  input  logic                  test_mode,
  input  bist_bus_t             bist,
  input  logic                  bist_select,
  output logic                  bist_fail,
  input  logic                  macro_enable,
  input  logic [63:0]           read_data,
  output logic                  bist_hold,
  output logic                  bist_enable,
  output logic                  bist_macro_enable,
  output logic                  bist_write,
  output logic                  bist_read,
  output logic [ADDR_WIDTH-1:0] bist_address,
  output logic [63:0]           bist_din,
  output logic [63:0]           bist_bm
);

  // decode the addresses that the macro holds
  logic bist_in_range;

  if (ADDR_WIDTH < BIST_ADDR_WIDTH) begin : gen_range
    assign bist_in_range = (bist.address[BIST_ADDR_WIDTH-1:ADDR_WIDTH] == '0);
  end else begin : gen_full_range
    assign bist_in_range = 1'b1;
  end

  // hold off compares in test mode
  // Every stage is cleared while the gate is high, because a capture row loaded through the
  // bypass is compared one edge later, after test_mode may have fallen. The synchronized copy
  // keeps the gate high for three edges after the fall.
  logic compare_off;
  assign compare_off = test_mode | bist.test_mode_sync;

  // register the test bus beside the pins
  logic       bist_access;
  logic       bist_compare;
  logic [1:0] bist_data;
  logic [1:0] bist_mask;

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
      bist_compare <= bist_select & bist_in_range & bist.compare & ~compare_off;
      bist_address <= bist.address[ADDR_WIDTH-1:0];
      bist_data <= bist.data;
      bist_mask <= bist.mask;
    end
  end

  assign bist_macro_enable = bist_access & ~scan_en;
  assign bist_din = {32{bist_data}};
  assign bist_bm = {32{bist_mask}};

  // carry the expected data to the compare edge
  logic [COMPARE_DELAY-1:0]      bist_check;
  logic [COMPARE_DELAY-1:0][1:0] bist_expected;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bist_check <= '0;
      bist_expected <= '0;
    end else begin
      bist_check[0] <= bist_compare & ~compare_off;
      bist_expected[0] <= bist_data;
      for (int stage = 1; stage < COMPARE_DELAY; stage++) begin
        bist_check[stage] <= bist_check[stage-1] & ~compare_off;
        bist_expected[stage] <= bist_expected[stage-1];
      end
    end
  end

  // compare and flag a mismatch
  // Nothing is compared while test_mode or its synchronized copy is high, because the banks'
  // capture row then holds the bypass and scan may load any value into the test registers.
  // The flag keeps its value.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bist_fail <= 1'b0;
    end else if (bist.clear) begin
      bist_fail <= 1'b0;
    end else if (bist_check[COMPARE_DELAY-1] && !compare_off
                 && read_data != {32{bist_expected[COMPARE_DELAY-1]}}) begin
      bist_fail <= 1'b1;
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
