# MODE
# Memory BIST: functional clocks, with every SRAM driven from its BIST pins
# for the whole run, which only starts while every link enable is clear.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Each SRAM wrapper holds its BIST_EN pins high from its copy of bist_active
# for the whole March run.
set_case_analysis 1 [get_pins {*/A_BIST_EN */B_BIST_EN}]

# CLOCKS
create_clock -name clk_core -period 8.333 [get_ports clk_core]
create_clock -name clk_link -period 25.0 [get_ports clk_link]
create_clock -name spi_sck -period 100.0 [get_ports spi_sck]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# ON-CHIP VARIATION
# Every SRAM and pad has slow, typical and fast views, so the 5% derate covers them too.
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
# Budgets count from the clock's edge at its pad, as the board sees both.
set link_clock [list -clock clk_link]
set_input_delay {*}$link_clock -max 12.0 [get_ports link_rx*]
set_input_delay {*}$link_clock -min 2.0 [get_ports link_rx*]
set_output_delay {*}$link_clock -max 13.0 [get_ports link_tx*]
set_output_delay {*}$link_clock -min 0.0 [get_ports link_tx*]

# SPI PORTS
set spi_clock [list -clock spi_sck]
# A mode 0 host drives spi_mosi after the falling edge of spi_sck, and the
# slave samples it on the rising edge.
set_input_delay {*}$spi_clock -clock_fall -max 40.0 [get_ports spi_mosi]
set_input_delay {*}$spi_clock -clock_fall -min 0.0 [get_ports spi_mosi]
set_output_delay {*}$spi_clock -max 40.0 [get_ports spi_miso]
set_output_delay {*}$spi_clock -min 0.0 [get_ports spi_miso]

# ASYNCHRONOUS INPUTS
# rst_n is asserted at any time and released through reset_sync in each
# domain. spi_cs_n holds the SPI slave in reset while high and is synchronized
# into the core, so it too is asynchronous. A bound from a port counts the
# port's input delay, so both take a delay of 0 from a clock edge, and every
# path from them keeps the bound of one core period instead of a budget. For
# spi_cs_n that lies well inside the half SPI period that the host leaves
# between the fall of spi_cs_n and the first rising spi_sck.
set_input_delay 0.0 -clock clk_core [get_ports rst_n]
set_input_delay 0.0 {*}$spi_clock [get_ports spi_cs_n]
set_max_delay 8.333 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 8.333 -ignore_clock_latency -from [get_ports spi_cs_n]
set_false_path -hold -from [get_ports spi_cs_n]

# CROSSINGS
# The three clocks are asynchronous. Gray pointers, FIFO words read behind a
# synchronized pointer, wake levels and the SPI request and answer toggles
# cross between them; each path keeps a bound of one core period so that a
# word settles before the synchronized pointer or toggle that qualifies it.
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk_link] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_link] -to [get_clocks clk_core]
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_link]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_link]
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks spi_sck] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks spi_sck] -to [get_clocks clk_core]
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks spi_sck]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks spi_sck]
