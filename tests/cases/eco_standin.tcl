# Stand-in cells for the machinery test of the metal-only ECO on release
# 1.0, which has no spare cells and no free tie of either polarity. Beside
# the tie-high cell of A_BIST_BM[0] of each table SRAM, in place of filler
# cells, the copy gets what release 1.1 carries for each metal revision bit:
# a free tie-low cell at engine 0, and at engine 1 a spare inverter whose
# input a tie-low cell holds and whose output is open. The copy is routed
# and written as the start of the test.
source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
load_design $::env(ECO_INPUT) $::env(ECO_SDC)
set block [ord::get_db_block]
set db [ord::get_db]
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# The run of abutting filler cells nearest to the anchor in its row that is
# wide enough for the new cell gives way to it.
proc place_beside {anchor_name name master_name} {
  set anchor [$::block findInst $anchor_name]
  set master [$::db findMaster $master_name]
  lassign [$anchor getLocation] anchor_x row_y
  set row {}
  foreach inst [$::block getInsts] {
    lassign [$inst getLocation] x y
    if {$y == $row_y && [[$inst getMaster] getName] in $::fillers} {
      lappend row [list $x [[$inst getMaster] getWidth] $inst]
    }
  }
  set best {}
  # Each filler in turn starts a run, which grows to the right until the cell fits.
  set sorted [lsort -integer -index 0 $row]
  for {set first 0} {$first < [llength $sorted]} {incr first} {
    set start [lindex $sorted $first 0]
    set end $start
    set taken {}
    for {set next $first} {$next < [llength $sorted]} {incr next} {
      lassign [lindex $sorted $next] x width inst
      if {$x != $end} break
      lappend taken $inst
      set end [expr {$x + $width}]
      if {$end - $start >= [$master getWidth]} break
    }
    if {$end - $start < [$master getWidth]} continue
    set distance [expr {abs($start - $anchor_x)}]
    if {$best eq {} || $distance < [lindex $best 0]} { set best [list $distance $start $taken] }
  }
  if {$best eq {}} { error "eco_standin: no room for $name beside $anchor_name" }
  lassign $best distance x taken
  set orient [[lindex $taken 0] getOrient]
  foreach inst $taken { odb::dbInst_destroy $inst }
  set inst [odb::dbInst_create $::block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $row_y
  $inst setPlacementStatus PLACED
  puts "eco_standin: $name ($master_name) at $x $row_y $orient in place of [llength $taken] fillers"
  return $inst
}

set low [place_beside {u_core.g_engine[0].u_lookup.u_table.u_macro_1141} eco_test_low sg13g2_tielo]
set tie [place_beside {u_core.g_engine[1].u_lookup.u_table.u_macro_1270} spare_test_tie sg13g2_tielo]
set inverter [place_beside {u_core.g_engine[1].u_lookup.u_table.u_macro_1270} spare_test_inv sg13g2_inv_1]
filler_placement $fillers
global_connect
check_placement -verbose

global_route -start_incremental
set net [odb::dbNet_create $block spare_test_low]
[$tie findITerm L_LO] connect $net
[$inverter findITerm A] connect $net
global_route -end_incremental
detailed_route -bridge_antennas -output_drc $::env(REPORTS_DIR)/eco_standin_drc.rpt -verbose 1
if {[detailed_route_num_drvs] > 0} { error "eco_standin: [detailed_route_num_drvs] routing violations left" }

write_db $::env(RESULTS_DIR)/6_final.odb
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]
puts "eco_standin: done"
