# MODE
# Scan shift: the clock muxes send clk_core to every register, every clock
# gate is held open by its test enable, and each chain runs from link_rx[k]
# to link_tx[k].
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# The tester holds the link and SPI clock pads low through shift; the clock
# muxes pass clk_core in their place.
set_case_analysis 0 [get_ports {clk_link spi_sck}]

# The SRAMs take no part in shift, so their BIST_EN pins are timed low as in func.
set_case_analysis 0 [get_pins {*/A_BIST_EN */B_BIST_EN}]

# CLOCKS
create_clock -name clk_core -period 50.0 [get_ports clk_core]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DESIGN RULES
set_max_fanout 8 [current_design]
set_max_transition 1.5 [current_design]

# BOARD LOADS AND EDGES
set_load 10.0 [get_ports link_tx*]
set_load 5.0 [get_ports spi_miso]
set_input_transition 0.5 [get_ports {clk_core clk_link spi_sck rst_n test_mode scan_en spi_cs_n spi_mosi link_rx*}]

# LINK PORTS
# The tester drives scan data on link_rx and samples link_tx with the shift clock.
source /opt/signoff/sdc.tcl
set shift_clock [at_mean_arrival clk_core]
set_input_delay {*}$shift_clock -max 12.0 [get_ports link_rx*]
set_input_delay {*}$shift_clock -min 2.0 [get_ports link_rx*]
set_output_delay {*}$shift_clock -max 13.0 [get_ports link_tx*]
set_output_delay {*}$shift_clock -min 0.0 [get_ports link_tx*]

# SPI PORTS
# The SPI slave is clocked by clk_core through its clock mux in this mode.
set_input_delay {*}$shift_clock -max 40.0 [get_ports {spi_cs_n spi_mosi}]
set_input_delay {*}$shift_clock -min 0.0 [get_ports {spi_cs_n spi_mosi}]
set_output_delay {*}$shift_clock -max 40.0 [get_ports spi_miso]
set_output_delay {*}$shift_clock -min 0.0 [get_ports spi_miso]

# ASYNCHRONOUS INPUTS
# rst_n reaches every register straight while test_mode is 1; it stays high
# through shift, so it keeps only the one-period bound.
set_input_delay 0.0 {*}$shift_clock [get_ports rst_n]
set_max_delay 8.333 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
