# CORE CLOCK INSERTION AND SKEW
# Reads one layout at the slow corner in func with the clocks propagated, on
# extracted wires when LAMONI_ROUTED is set, and measures the late arrival of
# clk_core at every register clock pin, counted from the clk_core port, so
# the pad is included. Insertion is the latest arrival and skew the spread of
# arrivals. Both are judged on the tree as built, without the SDC's 5% late
# derate, which timing applies on top as on-chip variation; the derated
# latest arrival is printed as well. The SRAM clock pins are early on purpose
# and are listed apart; clock gates are no sinks. The worst slew on the clock
# paths is read as well. Fails over CLOCK_MAX_INSERTION, CLOCK_MAX_SKEW or
# CLOCK_MAX_SLEW.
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
  source flow/extract_corners.tcl
  extract_corners $::env(LAMONI_SPEF_DIR) {"" 1.12}
  set wires "extracted, capacitance 12% over nominal"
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

# CLOCK SLEW
# The SDC's max transition holds on the clock paths too. They are walked from
# the clk_core port through the pad, buffers, inverters, muxes and clock gates
# to the register and SRAM clock pins, and every input pin on the way counts.
set max_slew $::env(CLOCK_MAX_SLEW)
set sinks [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set sinks [get_full_name $pin] 1
}
set worst_slew 0.0
set worst_slew_pin ""
set walked 0
set unlisted {}
set queue [list [get_nets -of_objects [get_ports clk_core]]]
set seen [dict create]
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set name [get_full_name $pin]
    if {[dict exists $seen $name]} continue
    dict set seen $name 1
    incr walked
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      error "clock_check: no slew at $name"
    }
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_slew_pin $name
    }
    if {[dict exists $sinks $name]} continue
    set cell [get_cells -of_objects $pin]
    set lib_cell [get_lib_cells -quiet -of_objects $cell]
    if {$lib_cell eq ""} {
      # Bond pads on the pad net have a layout and no timing view.
      lappend unlisted [get_full_name $cell]
      continue
    }
    set master [get_property $lib_cell name]
    set port [get_property $pin lib_pin_name]
    if {[string match {*_buf_*} $master] || [string match {*_inv_*} $master]
        || ([string match {*gcp*} $master] && $port eq "CLK")
        || ([string match {*_mux2_*} $master] && $port in {A0 A1})
        || ([string match {*IOPad*} $master] && $port eq "pad")} {
      foreach out [get_pins -of_objects $cell -filter "direction == output"] {
        set out_net [get_nets -of_objects $out]
        if {$out_net ne ""} { lappend queue $out_net }
      }
    }
  }
}
if {$walked < 1000} {
  error "clock_check: only $walked pins found on the clock paths"
}
if {[llength $unlisted] > 0} {
  puts "clock_check: cells on the clock paths without a timing view, not walked: [join $unlisted { }]"
}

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

# LATEST REGISTER BY STAGE
# The way back from the latest register to the pad, with the arrival at the
# output of each cell on it, for the budget by stage in the plan.
# After an inverter the clock's rising edge arrives as a fall, so the
# earlier of the two arrivals is the one of this edge.
proc edge_arrival {pin} {
  set arrivals {}
  foreach property {arrival_max_rise arrival_max_fall} {
    set arrival [get_property $pin $property]
    if {[string is double -strict $arrival] && $arrival < 1000.0} { lappend arrivals $arrival }
  }
  if {[llength $arrivals] == 0} { return "" }
  return [tcl::mathfunc::min {*}$arrivals]
}
set stages {}
set pin [get_pins $last_pin]
for {set depth 0} {$depth < 64} {incr depth} {
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {$driver eq ""} break
  set cell [get_cells -of_objects $driver]
  set master [get_property [get_lib_cells -of_objects $cell] name]
  lappend stages [format "%-58s %-22s %.3f" [get_full_name $driver] $master [edge_arrival $driver]]
  set inputs [get_pins -of_objects $cell -filter "direction == input"]
  set next ""
  foreach input $inputs {
    if {[get_property $input lib_pin_name] in {A A0 A1 CLK pad}} {
      set arrival [edge_arrival $input]
      if {$arrival ne "" && ($next eq "" || $arrival > [lindex $next 1])} {
        set next [list $input $arrival]
      }
    }
  }
  if {$next eq ""} break
  set pin [lindex $next 0]
}
foreach stage [lreverse $stages] {
  puts "clock_check: stage $stage"
}
puts [format "clock_check: latest arrival with the 5%% late derate %.3f ns" $derated]
puts [format "clock_check: insertion %.3f ns (limit %.2f), skew %.3f ns (limit %.2f)" \
  $last $max_insertion $skew $max_skew]

puts [format "clock_check: clock slew %.3f ns at %s (limit %.2f), %d pins on the clock paths" $worst_slew $worst_slew_pin $max_slew $walked]

set failed {}
if {$last > $max_insertion} { lappend failed "insertion" }
if {$worst_slew > $max_slew} { lappend failed "clock slew" }
if {$skew > $max_skew} { lappend failed "skew" }
if {[llength $failed] > 0} {
  puts "clock_check: FAIL [join $failed { and }]"
  exit 1
}
puts "clock_check: PASS"
