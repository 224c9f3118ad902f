# Power of one netlist run on the routed layout at the typical corner, from its SAIF trace.
# LAMONI_LIBS, LAMONI_NETLIST, LAMONI_SDC, LAMONI_SPEF, LAMONI_SAIF, LAMONI_WINDOW (text for the report)

foreach lib $env(LAMONI_LIBS) {
  read_liberty $lib
}
read_verilog $env(LAMONI_NETLIST)
link_design lamoni_chip

# CONSTRAINTS
# The final SDC of the functional mode: clocks propagated through the built
# tree, board loads on the link and SPI outputs.
read_sdc $env(LAMONI_SDC)

# PARASITICS
read_spef $env(LAMONI_SPEF)
report_parasitic_annotation

# ACTIVITY
read_saif -scope TOP/lamoni_tb/dut $env(LAMONI_SAIF)

puts "window = $env(LAMONI_WINDOW)"
report_activity_annotation
report_power -digits 6
