# Abingdon-DEMOD sign-off settings
# Shared by the sign-off configurations of the chip, which include this file beside the locked limits.

# The pads' Liberty views join the kit's cells at every corner.
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[mode]]
name = "func"
sdc = ["constraints/demod_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/demod_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/demod_capture.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = "tests/models/sram_macros.sv"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
model = "tests/models/sram_macros.sv"

[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"
model = "tests/models/sram_macros.sv"

[[timing.macro_pin]]
name = ["u_pad_llr_data_0/pad", "u_pad_llr_data_1/pad", "u_pad_llr_data_2/pad", "u_pad_llr_data_3/pad",
        "u_pad_llr_data_4/pad", "u_pad_llr_data_5/pad", "u_pad_llr_data_6/pad", "u_pad_llr_data_7/pad",
        "u_pad_llr_valid/pad", "u_pad_llr_block_start/pad", "u_pad_llr_clk/pad"]
reason = "the 10 pF board load on the LLR port is above the 16 mA pad's Liberty capacitance limit of 2.1 pF but inside its delay tables, which reach 15 pF"

# Budgets that the specification leaves open: the forwarded clock's uncertainty, the board's
# drivers on the clock and reset pins, the status outputs and the SPI output's board load, and
# the tester's budgets in the test modes.
[[timing.clock]]
name = ["llr_clk"]
period_ns = 11.76
uncertainty_ns = [0.05, 0.35]
modes = ["func"]

[[timing.clock]]
name = ["llr_clk"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.35]
modes = ["shift"]

[[timing.clock]]
name = ["llr_clk"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.35]
modes = ["capture"]

# The capture mode runs at the tester's 20 MHz, like the shift; the limits give it no entry.
[[timing.clock]]
name = ["core_clk"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.35]
modes = ["capture"]

[[timing.port]]
name = ["core_clk", "link_clk", "spi_sclk", "rst_n"]
modes = ["func"]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["core_clk", "link_clk", "spi_sclk"]
modes = ["shift", "capture"]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["irq", "lock"]
modes = ["func"]
output_ns = [0.0, 0.0]
load_ff = 5000

[[timing.port]]
name = ["spi_miso"]
modes = ["func"]
load_ff = 5000

[[timing.port]]
name = ["link_data*", "link_valid", "link_sym_start", "spi_cs_n", "spi_mosi", "rst_n"]
modes = ["shift"]
input_ns = [2.0, 10.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["link_data*", "link_valid", "link_sym_start", "spi_cs_n", "spi_mosi", "rst_n"]
modes = ["capture"]
input_ns = [5.0, 20.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["scan_en"]
modes = ["capture"]
input_ns = [5.0, 20.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["llr_data*", "llr_valid", "llr_block_start"]
modes = ["shift"]
output_ns = [0.0, 10.0]
load_ff = 10000

[[timing.port]]
name = ["llr_data*", "llr_valid", "llr_block_start"]
modes = ["capture"]
output_ns = [0.0, 10.0]
load_ff = 10000

[[timing.port]]
name = ["llr_clk"]
modes = ["shift", "capture"]
load_ff = 10000

[[timing.port]]
name = ["spi_miso", "irq", "lock"]
modes = ["shift"]
output_ns = [0.0, 10.0]
load_ff = 5000

[[timing.port]]
name = ["spi_miso", "irq", "lock"]
modes = ["capture"]
output_ns = [0.0, 10.0]
load_ff = 5000

[[timing.macro_pin]]
name = ["u_pad_spi_miso/pad", "u_pad_irq/pad", "u_pad_lock/pad"]
reason = "the 5 pF board load on the SPI and status outputs is above the 4 mA pad's Liberty capacitance limit of 0.66 pF but inside its delay tables, which reach 10 pF"

[[timing.macro_pin]]
name = ["*.u_macro/A_DOUT*"]
reason = "the SRAM views give A_DOUT a capacitance limit of 6.4e-14 in a picofarad library, which no load meets; the delay tables reach 0.064 pF, the limit that the flow repairs to"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "the layout swaps every flop for a scan flop, joins inferred clock gates to scan_en and stitches four chains into the scan multiplexers of llr_data[3:0]; with scan_en and test_mode low the design is the functional one"

# link FIFO
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_link_fifo.write_gray", "u_core.u_link_fifo.read_gray"]
reason = "Gray-coded FIFO pointers, each into a two-flop synchronizer on the other side's clock"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_link_fifo.g_row*.data"]
reason = "FIFO rows, read into the core only behind the synchronized write pointer, which arrives after the row has settled"

# SPI writes and reads
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi_slave.wr_toggle", "u_core.u_spi_slave.rd_toggle"]
reason = "write and read request toggles, which flip once per frame"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_slave.wr_addr", "u_core.u_spi_slave.wr_data", "u_core.u_spi_slave.rd_addr"]
reason = "held write address and data and read address, which stop changing when their toggle flips and are used only after the toggle's synchronizer"

[[crossing]]
scheme = "static"
from = ["u_core.u_reg_file.rd_hold"]
reason = "read holding register, loaded within a few core cycles of the read request and first sampled by the SPI side eight spi_sclk edges later"

[[crossing]]
scheme = "synchroniser"
from = ["spi_cs_n"]
to = ["u_core.u_reg_file.u_cs_sync.meta"]
reason = "asynchronous pin, sampled into the core to arm the SPI frame logic"

[[crossing]]
scheme = "other"
from = ["spi_cs_n", "u_core.u_reg_file.armed"]
reason = "SPI frame reset: spi_cs_n high or armed low holds the frame logic in reset at once, and its release by spi_cs_n falling is timed as recovery against spi_sclk; armed rises only while spi_cs_n is high"

# test_mode into the memory test
# The pin enters core_clk through u_core.u_mem_bist.u_test_mode_sync, but every mode holds it
# constant, so no mode has the crossing and an entry for it would match nothing.

# resets
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_spi_slave.*"]
modes = ["func"]
reason = "the SPI domain has no synchronizer because spi_sclk runs only in frames; rst_n may rise in mid-frame, but the frame logic stays in reset until the armed flag, a core_clk flop that rst_n clears, has seen spi_cs_n high, so the frame in progress is ignored whole and the next one starts with spi_cs_n falling, timed as recovery against spi_sclk; the write and read toggles, which only rst_n resets, hold still until a whole frame has been received, so no toggle moves at the release"

[[crossing]]
scheme = "reset"
from = ["rst_n", "u_core.u_reg_file.ctrl", "u_core.u_ctrl.u_link_reset.stage", "u_core.u_ctrl.u_datapath_reset.stage"]
modes = ["func"]
reason = "pin reset and the CTRL register's link and datapath resets, each released through a reset synchronizer of the receiving clock"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "in test mode the reset synchronizers are bypassed and rst_n reaches every reset pin directly, timed against core_clk"
