# Power of one netlist run at the typical corner, from its SAIF trace.
# LAMONI_LIBS, LAMONI_NETLIST, LAMONI_SAIF, LAMONI_WINDOW (text for the report)

foreach lib $env(LAMONI_LIBS) {
  read_liberty $lib
}
read_verilog $env(LAMONI_NETLIST)
link_design lamoni_chip

# CLOCKS
# Only for the pins that the trace leaves without activity.
create_clock -name clk_core -period 8.333 [get_ports clk_core]
create_clock -name clk_link -period 25.0 [get_ports clk_link]
create_clock -name spi_sck -period 100.0 [get_ports spi_sck]
set_clock_groups -asynchronous -group clk_core -group clk_link -group spi_sck

# CLOCK PINS
# The synthesized netlist has no clock tree, so a gate drives hundreds of flops
# and the timer finds slews of several ns at their clock pins, far outside the
# kit's power tables. Clock pins take the slew of a built tree instead.
set_assigned_transition 0.2 [get_pins -hierarchical */CLK]

# ACTIVITY
read_saif -scope TOP/lamoni_tb/dut $env(LAMONI_SAIF)

puts "window = $env(LAMONI_WINDOW)"
report_activity_annotation
report_power -digits 6
