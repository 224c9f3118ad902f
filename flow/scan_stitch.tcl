# FIRST PLACEMENT
# The pads fix every port, so the flow's own placement without ports is
# skipped. A quick placement gives each flop a location for the chains.
global_placement -density $::env(PLACE_DENSITY) -skip_nesterov_place

set block [ord::get_db_block]
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2.0}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2.0}]
set pi [expr {acos(-1)}]

proc core_net_of_pad {port pin} {
  set bterm [[ord::get_db_block] findBTerm $port]
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match PAD* [[$inst getMaster] getType]]} {
      return [[$inst findITerm $pin] getNet]
    }
  }
  utl::error FLW 940 "scan_stitch: port $port reaches no pad"
}

proc scan_flops_on {net pin} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq $pin} {
      lappend found $inst
    }
  }
  return $found
}

# Follows buffers and inverters back from a pad's input to the flop that drives it.
proc driving_flop {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return NULL }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master]} { return $inst }
    if {![regexp {^sg13g2_(buf|inv)_} $master]} { return NULL }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

# In shift mode the link and SPI flops take clk_core through their clock
# muxes, below trees of their own, so their clock comes after that of the
# core flops, the link flops' latest. A flop's rank follows its clock source.
proc clock_rank {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set cell [$driver getInst]
    set name [$cell getName]
    if {[string match *u_clock_mux_link* $name]} { return 2 }
    if {[string match *u_clock_mux_spi* $name]} { return 1 }
    set master [[$cell getMaster] getName]
    if {[string match *gcp* $master]} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
      set net [[$cell findITerm A] getNet]
    } else {
      break
    }
  }
  return 0
}

# CHAIN ENDS
# Chain k starts at the flop that samples link_rx[k] and ends at the flop that
# drives link_tx[k].
set chains $::env(SCAN_CHAINS)
set ends {}
for {set k 0} {$k < $chains} {incr k} {
  set rx_net [core_net_of_pad "link_rx\[$k\]" p2c]
  set heads [scan_flops_on $rx_net D]
  if {[llength $heads] != 1} {
    utl::error FLW 941 "scan_stitch: link_rx\[$k\] feeds [llength $heads] flops, expected its one input flop"
  }
  set last [driving_flop [core_net_of_pad "link_tx\[$k\]" c2p]]
  if {$last eq "NULL"} {
    utl::error FLW 942 "scan_stitch: no flop drives link_tx\[$k\]"
  }
  set head($k) [lindex $heads 0]
  set tail($k) $last
  set rx($k) $rx_net
  lappend ends [$head($k) getName] [$tail($k) getName]
}

# UNITS
# A flop whose output feeds only the data input of one other flop keeps that
# flop right behind it in the chain. So a synchronizer's first stage is never
# followed by a stranger, and its only reader stays the second stage.
set flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
foreach inst $flops {
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL"} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  if {[llength $loads] != 1 || [$net getBTerms] ne ""} continue
  set load [lindex $loads 0]
  set next [$load getInst]
  if {[[$load getMTerm] getName] ne "D" || ![string match sg13g2_sdf* [[$next getMaster] getName]]} continue
  if {$next eq $inst || [info exists previous($next)]} continue
  set follower($inst) $next
  set previous($next) $inst
}

set units {}
foreach inst $flops {
  if {[info exists previous($inst)]} continue
  set unit [list $inst]
  while {[info exists follower([lindex $unit end])]} {
    lappend unit $follower([lindex $unit end])
  }
  foreach member $unit { set unit_of($member) [llength $units] }
  lappend units $unit
}

# SECTORS
# Ports run counter-clockwise from the lower-left corner, so the units are
# dealt out by their angle round the core centre from that corner, in equal
# shares of flops.
set first_unit {}
set last_unit {}
for {set k 0} {$k < $chains} {incr k} {
  lappend first_unit $unit_of($head($k))
  lappend last_unit $unit_of($tail($k))
}
set start_angle [expr {atan2([$core yMin] - $centre_y, [$core xMin] - $centre_x)}]
set placed {}
set total 0
foreach unit $units {
  set index [llength $placed]
  incr total [llength $unit]
  if {[lsearch -exact $first_unit $index] >= 0 || [lsearch -exact $last_unit $index] >= 0} {
    lappend placed [list $index 0 0 0]
    continue
  }
  lassign [[lindex $unit 0] getLocation] x y
  set angle [expr {atan2($y - $centre_y, $x - $centre_x) - $start_angle}]
  while {$angle < 0} { set angle [expr {$angle + 2 * $pi}] }
  set radius [expr {hypot($x - $centre_x, $y - $centre_y)}]
  lappend placed [list $index $angle $radius [llength $unit]]
}

set middle {}
foreach entry [lsort -real -index 1 $placed] {
  lassign $entry index angle radius size
  if {$size > 0} { lappend middle $entry }
}

set ends_size 0
for {set k 0} {$k < $chains} {incr k} {
  incr ends_size [llength [lindex $units [lindex $first_unit $k]]]
  if {[lindex $last_unit $k] != [lindex $first_unit $k]} {
    incr ends_size [llength [lindex $units [lindex $last_unit $k]]]
  }
}
set share [expr {double($total - $ends_size) / $chains}]

set chain_of_entry {}
set filled 0.0
set k 0
foreach entry $middle {
  set size [lindex $entry 3]
  if {$filled + $size / 2.0 > ($k + 1) * $share && $k < $chains - 1} { incr k }
  lappend members($k) $entry
  set filled [expr {$filled + $size}]
}

# ORDER AND WIRING
# Within its sector a chain takes its link flops first, then its SPI flops,
# then its core flops, each group inward through one half and back out
# through the other, so that it ends beside the pads where it began and a
# bit never passes from an earlier clock to a later one. Only the chain's
# last unit, whose flop drives link_tx[k], is clocked later than the core
# flop ahead of it: a lockup latch between them, open while that flop's clock
# is low, holds the bit for half a period.
set report {}
set latches 0
set latch_master [[ord::get_db] findMaster sg13g2_dllrq_1]
set tie_master [[ord::get_db] findMaster sg13g2_tiehi]
for {set k 0} {$k < $chains} {incr k} {
  set entries [expr {[info exists members($k)] ? $members($k) : {}}]
  set order [lindex $units [lindex $first_unit $k]]
  foreach rank {2 1 0} {
    set group {}
    foreach entry $entries {
      if {[clock_rank [lindex $units [lindex $entry 0] 0]] == $rank} { lappend group $entry }
    }
    set half [expr {[llength $group] / 2}]
    set inward [lsort -real -decreasing -index 2 [lrange $group 0 [expr {$half - 1}]]]
    set outward [lsort -real -increasing -index 2 [lrange $group $half end]]
    foreach entry [concat $inward $outward] {
      set order [concat $order [lindex $units [lindex $entry 0]]]
    }
  }
  if {[lindex $last_unit $k] != [lindex $first_unit $k]} {
    set order [concat $order [lindex $units [lindex $last_unit $k]]]
  }

  set source $rx($k)
  set previous_flop ""
  foreach inst $order {
    if {$previous_flop ne "" && [clock_rank $inst] > [clock_rank $previous_flop]} {
      set name "scan_lockup_${k}_$latches"
      set latch [odb::dbInst_create $block $latch_master $name]
      set tie [odb::dbInst_create $block $tie_master "${name}_tie"]
      lassign [$previous_flop getLocation] x y
      foreach cell [list $latch $tie] {
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
      }
      [$latch findITerm D] connect $source
      [$latch findITerm GATE_N] connect [[$previous_flop findITerm CLK] getNet]
      set high [odb::dbNet_create $block "${name}_high"]
      [$tie findITerm L_HI] connect $high
      [$latch findITerm RESET_B] connect $high
      set source [odb::dbNet_create $block "${name}_q"]
      [$latch findITerm Q] connect $source
      incr latches
    }
    [$inst findITerm SCD] connect $source
    set q [$inst findITerm Q]
    set source [$q getNet]
    if {$source eq "NULL"} {
      set source [odb::dbNet_create $block "scan_chain${k}_[llength $report]_q"]
      $q connect $source
    }
    set previous_flop $inst
  }
  lappend report [llength $order]
}

puts "scan_stitch: $total flops in $chains chains of [tcl::mathfunc::min {*}$report] to [tcl::mathfunc::max {*}$report], $latches lockup latches"
set ::env(SCAN_CHAIN_LENGTHS) $report

# SPARE CELLS
# Made once the chains stand, so that no spare flop joins one.
source $::env(FLOW_DIR)/spare_cells.tcl
