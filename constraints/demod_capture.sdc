# Scan capture mode constraints

# test clock
# The tester captures at 20 MHz, the rate of the scan shift.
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

# board drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [get_ports {llr_data[*] llr_valid llr_block_start llr_clk}]
set_load 5.0 [get_ports {spi_miso irq lock}]

# tester inputs and outputs
# The tester drives inputs 5 to 20 ns after the core_clk edge at its pin and strobes outputs
# 10 ns before the next one. The 5 ns hold covers the clock tree's latency, which in test mode
# also clocks the link registers that take these inputs. rst_n is one of them, since in test mode it reaches every reset pin
# directly and its release is timed against core_clk.
set test_inputs [get_ports {link_data[*] link_valid link_sym_start spi_cs_n spi_mosi rst_n}]
set_input_delay -clock core_clk -max 20.0 $test_inputs
set_input_delay -clock core_clk -min 5.0 $test_inputs
set test_outputs [get_ports {llr_data[*] llr_valid llr_block_start spi_miso irq lock}]
set_output_delay -clock core_clk -max 10.0 $test_outputs
set_output_delay -clock core_clk -min 0.0 $test_outputs

# scan enable
# scan_en changes inside every pattern. It falls after the last shift edge and rises after the
# capture edge, each time in a 50 ns cycle that ends on the next core_clk edge, so it is timed here
# as an input rather than held at 0. The pad reaches some scan flops within 0.5 ns of the pin, and
# core_clk reaches them 2.8 ns after its pin at the slow corner, so it changes 5 ns after the edge
# at the earliest, like the other capture inputs.
set_input_delay -clock core_clk -max 20.0 [get_ports scan_en]
set_input_delay -clock core_clk -min 5.0 [get_ports scan_en]
