# Scan shift mode constraints

# test clock
create_clock -name core_clk -period 50.0 [get_ports core_clk]

# forwarded LLR clock
create_generated_clock -name llr_clk -source [get_ports core_clk] -divide_by 1 [get_ports llr_clk]

# uncertainty and on-chip variation
set_clock_uncertainty -setup 0.35 [get_clocks {core_clk llr_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk llr_clk}]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test controls
# Hold test_mode high, so that the clock multiplexers put the link and SPI registers on core_clk
# and every reset follows rst_n.
set_case_analysis 1 [get_ports test_mode]
# Hold scan_en high, so that every scan flop takes its chain input and llr_data[3:0] carry the chains.
set_case_analysis 1 [get_ports scan_en]
# Hold rst_n high, since the tester keeps the reset released while the chains shift.
set_case_analysis 1 [get_ports rst_n]

# board drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [get_ports {llr_data[*] llr_valid llr_block_start llr_clk}]
set_load 5.0 [get_ports {spi_miso irq lock}]

# tester inputs and outputs
# The tester drives inputs 2 to 10 ns after the core_clk edge at its pin and strobes outputs
# 10 ns before the next one.
set test_inputs [get_ports {link_data[*] link_valid link_sym_start spi_cs_n spi_mosi}]
set_input_delay -clock core_clk -max 10.0 $test_inputs
set_input_delay -clock core_clk -min 2.0 $test_inputs
set test_outputs [get_ports {llr_data[*] llr_valid llr_block_start spi_miso irq lock}]
set_output_delay -clock core_clk -max 10.0 $test_outputs
set_output_delay -clock core_clk -min 0.0 $test_outputs
