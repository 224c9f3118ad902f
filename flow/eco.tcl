# ROUTED ECO
# Timing repair on the routed database against its own extracted wires,
# then global and detailed routing again for the nets that it touched. The
# repairs before routing work on estimates, and the extracted layout reads
# worse, mostly on long nets driven by small cells. The wires are extracted
# as the kit's sign-off does, capacitance included 12% up at the slow corner
# and 12% down at the fast one. A round in a mode other than the flow's
# repairs hold alone (ECO_SETUP 0), since that mode's clocks differ only in
# the shift paths. Slew and capacitance are repaired in the func round only:
# resizing for them touches thousands of nets, each routed again.
source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
load_design $::env(ECO_INPUT) $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set ::block [ord::get_db_block]

source $::env(FLOW_DIR)/extract_corners.tcl
proc extract_wires {} {
  extract_corners $::env(RESULTS_DIR)/eco_spef {slow 1.12 fast 0.88}
}

proc report_state {label} {
  puts "eco: $label"
  report_tns
  report_wns
  report_worst_slack -min
  puts "eco: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
}

proc misses {} {
  expr {[sta::worst_slack_cmd max] < 0 || [sta::worst_slack_cmd min] < 0 ||
        ($::env(ECO_SETUP) && [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > 0)}
}

# REPAIR ROUND
# Every instance's master and place is noted first, to find what the
# repair touched. Nets of new, resized or moved instances lose their wires
# and are routed again.
proc repair_round {round} {
  set before [dict create]
  foreach inst [$::block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }

  global_route -start_incremental
  if {$::env(ECO_SETUP)} {
    repair_design
    # The core has room (53% utilization at the first floorplan), so setup
    # repair may spend area: at the default price it stopped at -0.51 ns on
    # the extracted layout, judging the rest of its repairs not worth their area.
    set_opt_config -area_per_period $::env(ECO_AREA_PER_PERIOD)
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100
  }
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
  detailed_placement
  check_placement -verbose

  set touched [dict create]
  foreach inst [$::block getInsts] {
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
  puts "eco: round $round, [dict size $touched] nets routed again"
  set stem [file rootname $::env(ECO_OUTPUT)]_$round
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/${stem}_congestion.rpt
  detailed_route -output_drc $::env(REPORTS_DIR)/${stem}_drc.rpt -droute_stop_file $::env(ROUTE_STOP) -verbose 1
  # As in the first route, violations left start it again with other random
  # choices, twice at most. One short left here stops the final extraction.
  for {set seed 1} {$seed <= 2 && [detailed_route_num_drvs] > 0 && ![file exists $::env(ROUTE_STOP)]} {incr seed} {
    puts "eco: [detailed_route_num_drvs] violations left, routing again with seed $seed"
    detailed_route -output_drc $::env(REPORTS_DIR)/${stem}_drc.rpt -droute_stop_file $::env(ROUTE_STOP) \
      -or_seed $seed -verbose 1
  }
  check_antennas -report_file $::env(REPORTS_DIR)/${stem}_antennas.log
}

# ROUNDS
# A further round runs only where the one before left a miss, most often a
# net that the router took round a crowded place; it touches few nets.
extract_wires
report_state before
for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
  if {$round > 1 && ![misses]} break
  repair_round $round
  source $::env(FLOW_DIR)/join_wires.tcl
  extract_wires
  report_state "after round $round"
}
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
