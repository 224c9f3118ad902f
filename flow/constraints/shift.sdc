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

# The tester holds rst_n high while the chains shift, since in test mode it
# reaches every register's reset straight and would clear the chains.
set_case_analysis 1 [get_ports rst_n]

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
set shift_clock [list -clock clk_core]
set_input_delay {*}$shift_clock -max 12.0 [get_ports link_rx*]
set_input_delay {*}$shift_clock -min 2.0 [get_ports link_rx*]
set_output_delay {*}$shift_clock -max 13.0 [get_ports link_tx*]
set_output_delay {*}$shift_clock -min 0.0 [get_ports link_tx*]

# SPI PORTS
# The SPI slave is clocked by clk_core through its clock mux in this mode.
set_input_delay {*}$shift_clock -max 40.0 [get_ports {spi_cs_n spi_mosi}]
set_input_delay {*}$shift_clock -min 0.0 [get_ports {spi_cs_n spi_mosi}]
# spi_miso comes from the slave's falling-edge flop, so its budget counts from
# the falling edge of the shift clock. That leaves the slave the same 10 ns
# after its launching edge as the rising spi_sck edge leaves it in func.
set_output_delay {*}$shift_clock -clock_fall -max 40.0 [get_ports spi_miso]
set_output_delay {*}$shift_clock -clock_fall -min 0.0 [get_ports spi_miso]

# SCAN FLOPS
# A scan flop takes SCD while its SCE is 1 (next state SCE*SCD + !SCE*D), so
# its D pin is not sampled in shift. Hold from registers to D is dropped only
# at the flops whose SCE the timer itself finds held at 1 by the case analysis
# on scan_en, and paths from the ports keep theirs. Without this the crossings
# into synchronizers and FIFO reads, which have no hold check in func, would
# be padded for a skew between clock trees that only shift has.
set unsampled {}
foreach pin [get_pins -quiet */SCE] {
  if {![string match sg13g2_sdf* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  if {[sta::pin_sim_logic_value $pin] eq "1"} {
    lappend unsampled [regsub {SCE$} [get_full_name $pin] D]
  }
}
if {[llength $unsampled]} {
  set_false_path -hold -from [all_registers] -to [get_pins $unsampled]
}
