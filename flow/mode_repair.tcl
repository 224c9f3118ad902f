# MODE REPAIR AFTER THE TREE
# One mode's repair on the placed design with its tree built, on placement
# estimates. The shift round repairs hold alone and comes first: its buffers
# pad the chain heads and the SPI inputs, which see the shift clock late, and
# they are set dont_touch so that later repairs keep them. The func round
# then repairs setup and hold with those buffers in place, so that routing
# takes every buffer once.
source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
load_design $::env(MODE_INPUT) $::env(MODE_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

estimate_parasitics -placement
puts "mode_repair: before"
report_tns
report_wns
report_worst_slack -min

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}

# The func SDC holds scan_en and test_mode low, which hides their trees from
# the slew and capacitance checks, although scan_en switches in shift and
# test_mode between modes.
if {$::env(MODE_SETUP)} {
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_design
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  repair_timing -setup -setup_margin $::env(MODE_SETUP_MARGIN) -repair_tns 100
}
repair_timing -hold -hold_margin $::env(MODE_HOLD_MARGIN)
detailed_placement
check_placement -verbose

set added 0
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} continue
  incr added
  if {$::env(MODE_KEEP)} { $inst setDoNotTouch 1 }
}
puts "mode_repair: $added cells added"

estimate_parasitics -placement
puts "mode_repair: after"
report_tns
report_wns
report_worst_slack -min
orfs_write_db $::env(RESULTS_DIR)/$::env(MODE_OUTPUT)
