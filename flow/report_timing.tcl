# PLACED TIMING
# Setup at the slow corner in one mode, on the placed database with wires
# estimated from placement, ideal clocks, the mode's derates and uncertainty.
# The report then repairs the design in this session only, first the nets'
# slew and load and then setup, as the flow's later stages will, and reports
# after each; nothing is written back.
foreach lib $::env(LAMONI_SLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(LAMONI_ODB)
read_sdc $::env(LAMONI_MODE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

proc summary {stage} {
  puts [format "timing %s: wns %.3f ns, tns %.3f ns, failing endpoints %d" $stage \
    [sta::worst_slack -max] [sta::total_negative_slack -max] \
    [sta::endpoint_violation_count max]]
}

puts "\n=== global placement ==="
summary placed
report_checks -path_delay max -group_path_count 20 -format end
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 3

puts "\n=== after design repair in this session ==="
repair_design
estimate_parasitics -placement
summary repaired
report_checks -path_delay max -group_path_count 20 -format end
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 3

puts "\n=== after setup repair in this session ==="
repair_timing -setup -setup_margin 0
estimate_parasitics -placement
summary "setup repaired"
report_checks -path_delay max -group_path_count 20 -format end
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 3
