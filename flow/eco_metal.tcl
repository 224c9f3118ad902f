# METAL-ONLY ECO
# A change list applied to a copy of the release's routed database: tie
# swaps and spare-cell connections, made by moving pins between nets. No cell
# is created, moved, resized or removed, and only the nets whose pins changed
# lose their wires and are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
load_design $::env(ECO_INPUT) $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set started [clock seconds]

proc elapsed {} {
  return "[expr {[clock seconds] - $::started}] s"
}

# TIMING
# Both corners in one session: func has no generated clock whose latency
# could mix them.
source $::env(FLOW_DIR)/extract_corners.tcl
proc report_timing_state {label} {
  extract_corners $::env(RESULTS_DIR)/eco_spef_$label {slow 1.12 fast 0.88}
  foreach corner {slow fast} {
    set scene [sta::find_corner $corner]
    puts [format "eco_metal: timing %s func %s: setup wns %.3f ns, hold wns %.3f ns" $label $corner \
      [expr {[sta::worst_slack_scene $scene max] * 1e9}] [expr {[sta::worst_slack_scene $scene min] * 1e9}]]
  }
}

# Masters and places of every cell, to show at the end that none changed.
proc cell_places {} {
  set places [dict create]
  foreach inst [$::block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  return $places
}

proc wire_length {nets} {
  set length 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { incr length [$wire getLength] }
  }
  return $length
}

report_timing_state before
set places_before [cell_places]
set units [$block getDbUnitsPerMicron]

# CHANGE LIST
# One change a line, # starts a comment:
#   tie   NET  FROM_INST/PIN  TO_INST/PIN
#         NET leaves the driver pin FROM for TO, which must drive nothing else.
#   spare INST  PIN=NET_OR_DRIVER ...
#         Each output pin of INST takes over the named net from its driver;
#         each input pin leaves its tie net for the named net, or for the
#         net of the named driver pin, which is made if that pin has none.
proc find_pin {name} {
  set slash [string last / $name]
  set inst [$::block findInst [string range $name 0 [expr {$slash - 1}]]]
  if {$slash < 1 || $inst eq "NULL"} { error "eco_metal: no instance for pin $name" }
  set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
  if {$iterm eq "NULL"} { error "eco_metal: no pin $name" }
  return $iterm
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} { error "eco_metal: no net $name" }
  return $net
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Every net that gains or loses a pin is routed again, and so are the nets
# of pins that changed. dont_touch, which refuses any connection, is lifted
# from the cells and nets of a change and set again afterwards.
set touched [dict create]
set held_nets {}
set held_insts {}
proc touch {net} {
  if {$net eq "NULL"} return
  dict set ::touched [$net getName] $net
  if {[$net isDoNotTouch]} {
    lappend ::held_nets [$net getName]
    $net setDoNotTouch 0
  }
}

proc release_inst {iterm} {
  set inst [$iterm getInst]
  if {[$inst isDoNotTouch]} {
    lappend ::held_insts $inst
    $inst setDoNotTouch 0
  }
}

proc move_pin {iterm net} {
  release_inst $iterm
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    $iterm disconnect
  }
  touch $net
  $iterm connect $net
  puts "eco_metal: [pin_name $iterm] from [expr {$old eq {NULL} ? {no net} : [$old getName]}] to [$net getName]"
}

# Spare cells of a master are its instances whose outputs are all open.
proc free_spares {master} {
  set spares {}
  foreach inst [$::block getInsts] {
    if {[$inst getMaster] ne $master} continue
    set open 1
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} { set open 0 }
    }
    if {$open} { lappend spares $inst }
  }
  return $spares
}

proc distance {first second} {
  lassign [$first getLocation] x0 y0
  lassign [$second getLocation] x1 y1
  return [expr {double(abs($x1 - $x0) + abs($y1 - $y0)) / [$::block getDbUnitsPerMicron]}]
}

proc output_pins {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} { lappend drivers $iterm }
  }
  return $drivers
}

global_route -start_incremental

set changes 0
set source [open $::env(ECO_CHANGES)]
foreach line [split [read $source] \n] {
  set line [string trim [regsub {#.*$} $line ""]]
  if {$line eq ""} continue
  set fields [regexp -all -inline {\S+} $line]
  switch -- [lindex $fields 0] {
    tie {
      if {[llength $fields] != 4} { error "eco_metal: a tie swap takes a net and two pins: $line" }
      lassign $fields kind name from_name to_name
      set net [find_net $name]
      set from [find_pin $from_name]
      set to [find_pin $to_name]
      if {[$from getNet] ne $net} { error "eco_metal: $from_name does not drive $name" }
      set other [$to getNet]
      if {$other ne "NULL" && [$other getITermCount] + [$other getBTermCount] > 1} {
        error "eco_metal: $to_name drives [$other getName], which has loads"
      }
      release_inst $from
      touch $net
      $from disconnect
      move_pin $to $net
    }
    spare {
      if {[llength $fields] < 3} { error "eco_metal: a spare connection takes a cell and its pins: $line" }
      set inst [$block findInst [lindex $fields 1]]
      if {$inst eq "NULL"} { error "eco_metal: no spare cell [lindex $fields 1]" }
      set spares [free_spares [$inst getMaster]]
      if {$inst ni $spares} { error "eco_metal: [$inst getName] drives a net and is no spare" }
      set inputs {}
      set origin {}
      foreach pair [lrange $fields 2 end] {
        if {![regexp {^([^=]+)=(.+)$} $pair -> pin target]} { error "eco_metal: not PIN=NET: $pair" }
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { error "eco_metal: [$inst getName] has no pin $pin" }
        if {[$iterm getIoType] eq "OUTPUT"} {
          set net [find_net $target]
          foreach driver [output_pins $net] {
            release_inst $driver
            touch $net
            $driver disconnect
            puts "eco_metal: [pin_name $driver] leaves [$net getName]"
            set origin [$driver getInst]
          }
          move_pin $iterm $net
        } else {
          lappend inputs $iterm $target
        }
      }
      # The spare's distance to the cell that drove its output's net, and
      # the nearest free spare of its kind, for the record.
      if {$origin ne {}} {
        set nearest [lindex [lsort -real -index 1 [lmap spare $spares {list $spare [distance $spare $origin]}]] 0]
        puts [format "eco_metal: %s is %.1f um from %s; the nearest free %s is %s at %.1f um" [$inst getName] \
          [distance $inst $origin] [$origin getName] [[$inst getMaster] getName] [[lindex $nearest 0] getName] [lindex $nearest 1]]
      }

      # Inputs after outputs, so that a driver pin that an output took a net
      # from is free to drive a new one.
      foreach {iterm target} $inputs {
        if {[string first / $target] < 0} {
          set net [find_net $target]
        } else {
          set driver [find_pin $target]
          set net [$driver getNet]
          if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$inst getName]_[[$iterm getMTerm] getName]"]
            release_inst $driver
            $driver connect $net
            puts "eco_metal: new net [$net getName] from $target"
          }
        }
        move_pin $iterm $net
      }
    }
    default {
      error "eco_metal: unknown change: $line"
    }
  }
  incr changes
}
close $source
if {$changes == 0} { error "eco_metal: $::env(ECO_CHANGES) holds no change" }

# Nets left with no pin go; a tie that lost its load keeps its pin open.
set routed {}
dict for {name net} $touched {
  if {[$net getITermCount] + [$net getBTermCount] == 0} {
    puts "eco_metal: net $name is left with no pin and is removed"
    odb::dbNet_destroy $net
    continue
  }
  lappend routed $net
}
set length_before [wire_length $routed]
foreach net $routed {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco_metal: $changes changes, [llength $routed] nets to route: [lmap net $routed {$net getName}] ([elapsed])"

# ROUTING
# Antennas are cured by metal bridges alone, since a diode or repeater would
# be a new cell. Violations left start the route again with other random
# choices, twice at most.
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_metal_congestion.rpt
detailed_route -bridge_antennas -output_drc $::env(REPORTS_DIR)/eco_metal_drc.rpt -verbose 1
for {set seed 1} {$seed <= 2 && [detailed_route_num_drvs] > 0} {incr seed} {
  puts "eco_metal: [detailed_route_num_drvs] violations left, routing again with seed $seed"
  detailed_route -bridge_antennas -output_drc $::env(REPORTS_DIR)/eco_metal_drc.rpt -or_seed $seed -verbose 1
}
if {[detailed_route_num_drvs] > 0} {
  error "eco_metal: [detailed_route_num_drvs] routing violations left, see eco_metal_drc.rpt"
}
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/eco_metal_antennas.log]
if {$antennas > 0} { error "eco_metal: $antennas antenna violations" }
puts [format "eco_metal: routed, wire of the changed nets %.1f um before and %.1f um after (%s)" \
  [expr {double($length_before) / $units}] [expr {double([wire_length $routed]) / $units}] [elapsed]]

foreach inst $held_insts { $inst setDoNotTouch 1 }
foreach name $held_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} { $net setDoNotTouch 1 }
}

# Every cell keeps its master, place, orientation and status.
set places_after [cell_places]
if {[dict size $places_after] != [dict size $places_before]} {
  error "eco_metal: [dict size $places_before] cells before and [dict size $places_after] after"
}
dict for {name place} $places_before {
  if {![dict exists $places_after $name] || [dict get $places_after $name] ne $place} {
    error "eco_metal: cell $name changed: $place"
  }
}
puts "eco_metal: [dict size $places_after] cells, none created, moved, resized or removed"

report_timing_state after

# OUTPUTS
# As the flow's final report writes them: the database, then the DEF
# without routing obstructions, the netlist without physical cells, and
# for the equivalence check a netlist without the supply pads, which
# carry no logic.
write_db $::env(RESULTS_DIR)/6_final.odb
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(RESULTS_DIR)/6_final.def
set physical [find_physical_only_masters]
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells $physical
write_verilog $::env(RESULTS_DIR)/6_final_logic.v \
  -remove_cells [concat $physical sg13g2_IOPadVdd sg13g2_IOPadVss sg13g2_IOPadIOVdd sg13g2_IOPadIOVss]
puts "eco_metal: done ([elapsed])"
