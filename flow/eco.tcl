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
# The func SDC holds scan_en and test_mode low, and the timer then leaves
# their trees out of its slew and capacitance checks, although scan_en
# switches in shift and test_mode between modes. Those checks, and the count
# that decides a further round, run with both free. The pad pins on the board nets are left out of the
# count: their 10 pF load is the board's, which no repair can change.
source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
load_design $::env(ECO_INPUT) $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set ::block [ord::get_db_block]

source $::env(FLOW_DIR)/extract_corners.tcl
proc extract_wires {} {
  extract_corners $::env(RESULTS_DIR)/eco_spef {slow 1.12 fast 0.88}
}

proc test_pins_free {script} {
  set held [expr {$::env(ECO_SETUP) != 0}]
  if {$held} { unset_case_analysis [get_ports {scan_en test_mode}] }
  set result [uplevel 1 $script]
  if {$held} { set_case_analysis 0 [get_ports {scan_en test_mode}] }
  return $result
}

# Slew and capacitance misses on pins inside the chip.
proc inner_misses {} {
  set file $::env(REPORTS_DIR)/eco_electrical.rpt
  test_pins_free { report_check_types -max_slew -max_capacitance -violators > $file }
  set channel [open $file]
  set report [read $channel]
  close $channel
  set count 0
  foreach line [split $report \n] {
    if {![regexp {^(\S+)\s.*\(VIOLATED\)} $line -> pin]} continue
    if {[string first / $pin] < 0 || [string match */pad $pin]} continue
    incr count
  }
  return $count
}

proc report_state {label} {
  puts "eco: $label"
  report_tns
  report_wns
  report_worst_slack -min
  puts "eco: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
  puts "eco: [inner_misses] slew and capacitance misses inside the chip, scan_en and test_mode free"
}

proc misses {} {
  expr {[sta::worst_slack_cmd max] < 0 || [sta::worst_slack_cmd min] < 0 ||
        ($::env(ECO_SETUP) && [inner_misses] > 0)}
}

# REPAIR ROUND
# Every instance's master and place and every net's pins are noted first, to
# find what the repair touched. Nets of new, resized or moved instances, and
# nets whose pins changed, lose their wires and are routed again.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  lsort $pins
}

proc repair_round {round} {
  set before [dict create]
  foreach inst [$::block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }

  # The repairs strip the wires of every net that they try to change, most
  # of them taken back, so the wires are kept apart meanwhile and given back
  # to each net whose pins and cells are unchanged.
  set kept [dict create]
  foreach net [$::block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    dict set kept [$net getName] [list $wire [net_pins $net]]
    odb::dbWire_detach $wire
  }

  global_route -start_incremental
  if {$::env(ECO_SETUP)} {
    # The extraction reads some nets up to 10% heavier than the router's
    # estimates that the repair works on.
    test_pins_free { repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN) }
    # The core has room (53% utilization at the first floorplan), so setup
    # repair may spend area: at the default price it stopped at -0.51 ns on
    # the extracted layout, judging the rest of its repairs not worth their area.
    # On a routed layout it changes only a few cells at a time and moves none:
    # its steps that size every cell together, or buffer widely, changed up
    # to 6,500 cells in one round, and the router could not clear the shorts
    # with the kept wires around them.
    set_opt_config -area_per_period $::env(ECO_AREA_PER_PERIOD)
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -few_cells -skip_cell_moves
  }
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
  # The legalizer takes the decap cells for fillers and asks for remove_fillers
  # first. They are FIXED and stay where they are; remove_fillers would delete them.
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
  set given 0
  dict for {name entry} $kept {
    lassign $entry wire pins
    set net [$::block findNet $name]
    if {$net ne "NULL" && ![dict exists $touched $name] && [$net getWire] eq "NULL" && [net_pins $net] eq $pins} {
      odb::dbWire_attach $wire $net
      incr given
    } else {
      dict set touched $name 1
      odb::dbWire_destroy $wire
    }
  }
  dict for {name net} $touched {
    set net [$::block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  puts "eco: round $round, [dict size $touched] nets routed again, $given kept their wires"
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
  source $::env(FLOW_DIR)/order_wires.tcl
  extract_wires
  report_state "after round $round"
}
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
