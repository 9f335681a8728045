# Functional mode constraints

# core clock
create_clock -name core_clk -period 11.76 [get_ports core_clk]

# forwarded LLR clock
create_generated_clock -name llr_clk -source [get_ports core_clk] -divide_by 1 [get_ports llr_clk]

# link clock
create_clock -name link_clk -period 10.0 [get_ports link_clk]

# SPI clock
create_clock -name spi_sclk -period 100.0 [get_ports spi_sclk]

# uncertainty and on-chip variation
set_clock_uncertainty -setup 0.35 [get_clocks {core_clk llr_clk link_clk spi_sclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk llr_clk link_clk spi_sclk}]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test controls
# Hold test_mode low, so that every clock multiplexer passes its functional clock and every
# reset synchronizer is in use.
set_case_analysis 0 [get_ports test_mode]
# Hold scan_en low, because shift paths are timed in their own mode.
set_case_analysis 0 [get_ports scan_en]

# board drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [get_ports {llr_data[*] llr_valid llr_block_start llr_clk}]
set_load 5.0 [get_ports {spi_miso irq lock}]

# link port
set link_inputs [get_ports {link_data[*] link_valid link_sym_start}]
set_input_delay -clock link_clk -max 4.0 $link_inputs
set_input_delay -clock link_clk -min 0.8 $link_inputs

# LLR port
set llr_outputs [get_ports {llr_data[*] llr_valid llr_block_start}]
set_output_delay -clock llr_clk -max 5.3 $llr_outputs
set_output_delay -clock llr_clk -min -1.0 $llr_outputs

# SPI port
set_input_delay -clock spi_sclk -max 50.0 [get_ports {spi_mosi spi_cs_n}]
set_input_delay -clock spi_sclk -min 0.0 [get_ports {spi_mosi spi_cs_n}]
set_output_delay -clock spi_sclk -max 50.0 [get_ports spi_miso]
set_output_delay -clock spi_sclk -min 0.0 [get_ports spi_miso]

# status outputs
set_output_delay -clock core_clk -max 0.0 [get_ports {irq lock}]
set_output_delay -clock core_clk -min 0.0 [get_ports {irq lock}]

# reset pin
# Bound the asynchronous rst_n to every reset pin and synchronizer within a link cycle, and drop
# its hold check, because the reset synchronizers retime its release.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# link FIFO pointers
# The Gray pointers change one bit at a time, so each may reach its two-flop synchronizer
# within a link cycle with no relation to the other clock.
set fifo u_core.u_link_fifo
set_max_delay 10.0 -ignore_clock_latency -from [get_cells $fifo.write_gray*] -to [get_cells $fifo.u_write_pointer_sync.meta*]
set_false_path -hold -from [get_cells $fifo.write_gray*] -to [get_cells $fifo.u_write_pointer_sync.meta*]
set_max_delay 10.0 -ignore_clock_latency -from [get_cells $fifo.read_gray*] -to [get_cells $fifo.u_read_pointer_sync.meta*]
set_false_path -hold -from [get_cells $fifo.read_gray*] -to [get_cells $fifo.u_read_pointer_sync.meta*]

# link FIFO rows
# A row is written at least two core cycles before its write pointer arrives through the
# synchronizer, so the read register sees it settled. The bound keeps that within a link cycle.
set_max_delay 10.0 -ignore_clock_latency -from [get_cells $fifo.g_row*data*] -to [get_cells $fifo.rd_data*]
set_false_path -hold -from [get_cells $fifo.g_row*data*] -to [get_cells $fifo.rd_data*]

# link FIFO side resets
# Each side's reset is released into the other side through its own reset synchronizer.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks link_clk] -to [get_cells $fifo.u_write_reset_sync.stage*]
set_false_path -hold -from [get_clocks link_clk] -to [get_cells $fifo.u_write_reset_sync.stage*]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_cells $fifo.u_read_reset_sync.stage*]
set_false_path -hold -from [get_clocks core_clk] -to [get_cells $fifo.u_read_reset_sync.stage*]

# link domain reset
# CTRL.LINK_RESET is a level that the link reset synchronizer asserts at once and releases on link_clk.
set_max_delay 10.0 -ignore_clock_latency -from [get_cells u_core.u_reg_file.ctrl*] -to [get_cells u_core.u_ctrl.u_link_reset.stage*]
set_false_path -hold -from [get_cells u_core.u_reg_file.ctrl*] -to [get_cells u_core.u_ctrl.u_link_reset.stage*]

# SPI toggles
# Each toggle flips once per frame and enters the core through a two-flop synchronizer.
set spi_toggles [get_cells {u_core.u_spi_slave.wr_toggle* u_core.u_spi_slave.rd_toggle*}]
set spi_synchronizers [get_cells {u_core.u_reg_file.u_wr_sync.meta* u_core.u_reg_file.u_rd_sync.meta*}]
set_max_delay 11.76 -ignore_clock_latency -from $spi_toggles -to $spi_synchronizers
set_false_path -hold -from $spi_toggles -to $spi_synchronizers

# spi_cs_n into the core
# The pin is sampled by a two-flop synchronizer to arm the SPI frame logic. The bound counts from
# the spi_sclk edge, as the pin's input delay does, so it is that 50 ns plus one core cycle.
set_max_delay 61.76 -from [get_ports spi_cs_n] -to [get_cells u_core.u_reg_file.u_cs_sync.meta*]
set_false_path -hold -from [get_ports spi_cs_n] -to [get_cells u_core.u_reg_file.u_cs_sync.meta*]

# SPI held address and data
# The write address and data, and the read address, stop changing when their toggle flips, and
# the core uses them only after the toggle has passed its synchronizer.
set spi_held [get_cells {u_core.u_spi_slave.wr_addr* u_core.u_spi_slave.wr_data* u_core.u_spi_slave.rd_addr*}]
set_max_delay 11.76 -ignore_clock_latency -from $spi_held -to [get_clocks core_clk]
set_false_path -hold -from $spi_held -to [get_clocks core_clk]

# SPI read holding register
# The core loads it within a few core cycles of the read request, and the SPI side first loads
# it eight spi_sclk edges later.
set_max_delay 11.76 -ignore_clock_latency -from [get_cells u_core.u_reg_file.rd_hold*] -to [get_clocks spi_sclk]
set_false_path -hold -from [get_cells u_core.u_reg_file.rd_hold*] -to [get_clocks spi_sclk]

# armed flag
# armed rises while spi_cs_n is high and holds the SPI frame logic in reset until then, so its
# release never meets a running frame.
set_max_delay 11.76 -ignore_clock_latency -from [get_cells u_core.u_reg_file.armed*] -to [get_clocks spi_sclk]
set_false_path -hold -from [get_cells u_core.u_reg_file.armed*] -to [get_clocks spi_sclk]

# scan inputs of each domain
# all_registers follows every clock through the test clock multiplexers, so the link and SPI
# registers are taken out of the core_clk list.
set foreign {}
foreach register [concat [all_registers -clock link_clk] [all_registers -clock spi_sclk]] {
  dict set foreign [get_full_name $register] 1
}
set core_registers {}
foreach register [all_registers -clock core_clk] {
  if {![dict exists $foreign [get_full_name $register]]} {
    lappend core_registers $register
  }
}
set spi_scan_inputs [get_pins -quiet -of_objects [all_registers -clock spi_sclk] -filter "lib_pin_name == SCD"]
set core_scan_inputs [get_pins -quiet -of_objects $core_registers -filter "lib_pin_name == SCD"]

# scan chain hops
# The chains pass from the link domain through the SPI domain into the core domain, but a flop
# takes its chain input only while scan_en is high, when core_clk drives every register and the
# shift mode times each hop. So the hops into another domain are bounded here like crossings,
# within a link cycle, and hops inside a domain keep their ordinary checks.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks link_clk] -to $spi_scan_inputs
set_false_path -hold -from [get_clocks link_clk] -to $spi_scan_inputs
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks {link_clk spi_sclk}] -to $core_scan_inputs
set_false_path -hold -from [get_clocks {link_clk spi_sclk}] -to $core_scan_inputs
