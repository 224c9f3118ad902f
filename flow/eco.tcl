# ROUTED ECO
# Timing repair on the routed database against its own extracted wires,
# then global and detailed routing again for the nets that it touched. The
# repairs before routing work on estimates, and the extracted layout reads
# worse, mostly on long nets driven by small cells. The wires are extracted
# as the kit's sign-off does, capacitance included 12% up at the slow corner
# and 12% down at the fast one. A round in a mode other than the flow's
# repairs hold alone (ECO_SETUP 0), since that mode's clocks differ only in
# the shift paths.
source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
load_design $::env(ECO_INPUT) $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

source $::env(FLOW_DIR)/extract_corners.tcl
proc extract_wires {} {
  extract_corners $::env(RESULTS_DIR)/eco_spef {slow 1.12 fast 0.88}
}

extract_wires
puts "eco: before"
report_tns
report_wns
report_worst_slack -min

# Every instance's master and place, to find what the repair touched.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

global_route -start_incremental
repair_design
if {$::env(ECO_SETUP)} {
  # The core has room (53% utilization at the first floorplan), so setup
  # repair may spend area: at the default price it stopped at -0.51 ns on the
  # extracted layout, judging the rest of its repairs not worth their area.
  set_opt_config -area_per_period $::env(ECO_AREA_PER_PERIOD)
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100
}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
detailed_placement
check_placement -verbose

# Nets of new, resized or moved instances lose their wires and are routed again.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/[file rootname $::env(ECO_OUTPUT)]_congestion.rpt

detailed_route -output_drc $::env(REPORTS_DIR)/[file rootname $::env(ECO_OUTPUT)]_drc.rpt -droute_stop_file $::env(ROUTE_STOP) -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/[file rootname $::env(ECO_OUTPUT)]_antennas.log

extract_wires
puts "eco: after"
report_tns
report_wns
report_worst_slack -min
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
