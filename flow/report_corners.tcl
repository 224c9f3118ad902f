# TIMING BY MODE AND CORNER
# Setup and hold of one layout in one mode at one corner, with the clocks
# propagated: on extracted wires when LAMONI_ROUTED is set, else on wires
# estimated from placement. One session for each corner, since several
# corners in one session mix the latencies of the clocks.
foreach lib $::env(LAMONI_LIBS) {
  read_liberty $lib
}
read_db $::env(LAMONI_ODB)
set ::clock_tree_built 1
read_sdc $::env(LAMONI_MODE_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(LAMONI_ROUTED)]} {
  source [file join [file dirname [info script]] extract_corners.tcl]
  extract_corners $::env(LAMONI_SPEF_DIR) [list "" $::env(LAMONI_RC_FACTOR)]
} else {
  estimate_parasitics -placement
}

set label "$::env(LAMONI_LABEL)"
puts [format "timing %s: setup wns %.3f ns, tns %.3f ns, failing %d; hold wns %.3f ns, tns %.3f ns, failing %d" $label \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::endpoint_violation_count max] \
  [sta::worst_slack -min] [sta::total_negative_slack -min] [sta::endpoint_violation_count min]]
if {[get_clocks -quiet spi_sck] ne ""} {
  set mosi [get_ports spi_mosi]
  puts [format "timing %s: spi_mosi setup %.3f ns, hold %.3f ns" $label \
    [get_property [lindex [find_timing_paths -from $mosi -path_delay max] 0] slack] \
    [get_property [lindex [find_timing_paths -from $mosi -path_delay min] 0] slack]]
}
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 3
