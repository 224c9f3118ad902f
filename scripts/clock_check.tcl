# CORE CLOCK INSERTION AND SKEW
# Reads one layout at the slow corner in func with the clocks propagated, on
# extracted wires when LAMONI_ROUTED is set, and measures the late arrival of
# clk_core at every register clock pin, counted from the clk_core port, so
# the pad is included. Insertion is the latest arrival and skew the spread of
# arrivals. Both are judged on the tree as built, without the SDC's 5% late
# derate, which timing applies on top as on-chip variation; the derated
# latest arrival is printed as well. The SRAM clock pins are early on purpose
# and are listed apart; clock gates are no sinks. Fails over
# CLOCK_MAX_INSERTION or CLOCK_MAX_SKEW.
foreach lib $::env(LAMONI_SLOW_LIBS) {
  read_liberty $lib
}
if {![string match *slow* [lindex $::env(LAMONI_SLOW_LIBS) 0]]} {
  error "clock_check: the first library is not of the slow corner"
}
read_db $::env(LAMONI_ODB)
read_sdc $::env(LAMONI_MODE_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(LAMONI_ROUTED)]} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set wires extracted
} else {
  estimate_parasitics -placement
  set wires "estimated from placement"
}

# Derated latest arrival first, then the tree itself.
set derated 0.0
foreach pin [all_registers -rise_clock clk_core -edge_triggered -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {[string is double -strict $arrival] && $arrival < 1000.0} {
    set derated [expr {max($derated, $arrival)}]
  }
}
unset_timing_derate

set max_insertion $::env(CLOCK_MAX_INSERTION)
set max_skew $::env(CLOCK_MAX_SKEW)

# SINKS
set registers {}
set srams {}
foreach pin [all_registers -rise_clock clk_core -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set master [get_property [get_lib_cells -of_objects $cell] name]
  if {[string match *gcp* $master]} continue
  if {"clk_core" ni [lmap clock [get_property $pin clocks] { get_name $clock }]} continue
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || ![string is double -strict $arrival]} {
    error "clock_check: no arrival at [get_full_name $pin]"
  }
  if {[string match RM_IHPSG13_* $master]} {
    lappend srams [list [get_full_name $pin] $arrival]
  } else {
    lappend registers [list [get_full_name $pin] $arrival]
  }
}
if {[llength $registers] < 1000} {
  error "clock_check: only [llength $registers] clk_core register clock pins found"
}

set sorted [lsort -real -index 1 $registers]
lassign [lindex $sorted 0] first_pin first
lassign [lindex $sorted end] last_pin last
set skew [expr {$last - $first}]

# REPORT
puts [format "clock_check: clk_core at the slow corner, wires %s, %d registers" $wires [llength $registers]]
puts [format "clock_check: earliest %.3f ns at %s" $first $first_pin]
puts [format "clock_check: latest   %.3f ns at %s" $last $last_pin]
set bins {}
foreach entry $registers {
  dict incr bins [expr {int(floor([lindex $entry 1] * 10)) / 10.0}]
}
foreach bin [lsort -real [dict keys $bins]] {
  puts [format "clock_check:   %.1f ns  %6d" $bin [dict get $bins $bin]]
}
foreach entry [lsort -index 0 $srams] {
  puts [format "clock_check: SRAM %-70s %.3f ns" {*}$entry]
}
puts [format "clock_check: latest arrival with the 5%% late derate %.3f ns" $derated]
puts [format "clock_check: insertion %.3f ns (limit %.2f), skew %.3f ns (limit %.2f)" \
  $last $max_insertion $skew $max_skew]

set failed {}
if {$last > $max_insertion} { lappend failed "insertion" }
if {$skew > $max_skew} { lappend failed "skew" }
if {[llength $failed] > 0} {
  puts "clock_check: FAIL [join $failed { and }]"
  exit 1
}
puts "clock_check: PASS"
