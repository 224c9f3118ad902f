# Holds the placed chip and the flow's settings to the floorplan and scan
# targets of the plan. Run by make check-floorplan with the placed database in
# LAMONI_ODB, the floorplan's size report in LAMONI_SIZE and the flow settings
# in the environment. Exits 1 on any miss.

set faults {}
proc fault {text} {
  lappend ::faults $text
  puts "FAIL $text"
}
proc pass {text} {
  puts "ok   $text"
}

read_db $::env(LAMONI_ODB)
if {[info exists ::env(LAMONI_FAULTS)] && $::env(LAMONI_FAULTS) ne ""} {
  puts "applying the faults of $::env(LAMONI_FAULTS)"
  source $::env(LAMONI_FAULTS)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }

set die [$block getDieArea]
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2.0}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2.0}]

# UTILIZATION AT THE FIRST FLOORPLAN
# Cells and macros as synthesized, over the core, within half a point.
set size [open $::env(LAMONI_SIZE)]
set figures [dict create {*}[read $size]]
close $size
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set macro_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
  }
}
set utilization [expr {100.0 * ([dict get $figures cell_area] + $macro_area) / $core_area}]
set target $::env(CORE_UTILIZATION_TARGET)
if {abs($utilization - $target) > 0.5} {
  fault [format "utilization %.2f%% at the first floorplan, target %s%% +/- 0.5" $utilization $target]
} else {
  pass [format "utilization %.2f%% at the first floorplan (target %s%%), core %.2f x %.2f um, die %.0f um" \
    $utilization $target [um [$core dx]] [um [$core dy]] [um [$die dx]]]
}
if {abs([um [$core dx]] - [um [$core dy]]) > 4.0 || [$die dx] != [$die dy]} {
  fault "die or core not square"
}
if {abs($macro_area - [dict get $figures macro_area]) > 1.0} {
  fault "macro area [format %.0f $macro_area] um2 differs from the floorplan's [dict get $figures macro_area]"
}

# PADS AND PIN SIDES
# The edge table, in the order of each edge as the plan gives it.
set edges {
  south {clk_core test_mode scan_en 0 VDD 1 2 VSS 3 4 IOVDD 5 6 IOVSS 7}
  east  {8 VDD 9 VSS 10 IOVDD 11 clk_link 12 IOVSS 13 VDD 14 VSS 15}
  north {16 VDD 17 IOVSS 18 VSS 19 rst_n 20 IOVDD 21 IOVSS 22 23}
  west  {24 25 VDD 26 27 VSS 28 29 IOVDD 30 31 spi_miso spi_mosi spi_cs_n spi_sck}
}
set kinds {sg13g2_IOPadVdd VDD sg13g2_IOPadVss VSS sg13g2_IOPadIOVdd IOVDD sg13g2_IOPadIOVss IOVSS}

proc pad_label {inst} {
  set master [[$inst getMaster] getName]
  if {[dict exists $::kinds $master]} { return [dict get $::kinds $master] }
  set net [[$inst findITerm pad] getNet]
  if {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      set name [$bterm getName]
      if {[regexp {^link_(rx|tx)\[(\d+)\]$} $name -> dir port]} { return "$dir$port" }
      return $name
    }
  }
  return "?[$inst getName]"
}

set on_edge {south {} east {} north {} west {}}
set pad_count 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_IOPad* [[$inst getMaster] getName]]} continue
  incr pad_count
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set gaps [list south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}] \
                 west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}]]
  set side [lindex [lsort -real -stride 2 -index 1 $gaps] 0]
  switch $side {
    south { set key $x }
    east  { set key $y }
    north { set key [expr {-$x}] }
    west  { set key [expr {-$y}] }
  }
  dict lappend on_edge $side [list $key [pad_label $inst] $box]
}
if {$pad_count != 91} { fault "$pad_count pads, expected 91" }

set pad_faults 0
foreach {side order} $edges {
  set expected {}
  foreach entry $order {
    if {[string is integer -strict $entry]} {
      lappend expected rx$entry tx$entry
    } else {
      lappend expected $entry
    }
  }
  set placed [lsort -real -index 0 [dict get $on_edge $side]]
  set found [lmap pad $placed { lindex $pad 1 }]
  if {$found ne $expected} {
    fault "$side edge holds {$found}, expected {$expected}"
    incr pad_faults
  }

  # No two pads abut: an I/O filler stands between every pair.
  for {set i 1} {$i < [llength $placed]} {incr i} {
    set a [lindex $placed $i-1 2]
    set b [lindex $placed $i 2]
    if {[$a xMax] == [$b xMin] || [$b xMax] == [$a xMin] || [$a yMax] == [$b yMin] || [$b yMax] == [$a yMin]} {
      fault "$side edge: [lindex $placed $i-1 1] and [lindex $placed $i 1] abut"
      incr pad_faults
    }
  }
}
if {$pad_faults == 0} { pass "91 pads in the edge table's order, none abutting" }

# MACROS
# Group g behind ports 4g to 4g+3, two groups a side; engine 0 south-east and
# engine 1 north-west inside the ring; signal pins towards the core centre;
# rows kept clear by the halo.
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set group_side {0 south 1 south 2 east 3 east 4 north 5 north 6 west 7 west}
proc by_name {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} { lappend found [list [$inst getName] $inst] }
  }
  lmap entry [lsort -dictionary -index 0 $found] { lindex $entry 1 }
}
proc pin_side_centre {inst} {
  set transform [$inst getTransform]
  set xs {}
  set ys {}
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set rect [odb::Rect]
        $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        $transform apply $rect
        lappend xs [expr {([$rect xMin] + [$rect xMax]) / 2.0}]
        lappend ys [expr {([$rect yMin] + [$rect yMax]) / 2.0}]
      }
    }
  }
  list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

set macro_faults 0
set buffers [by_name RM_IHPSG13_2P_512x32_c2_bm_bist]
set tables [by_name RM_IHPSG13_1P_64x64_c2_bm_bist]
if {[llength $buffers] != 8 || [llength $tables] != 2} {
  fault "[llength $buffers] buffer and [llength $tables] table SRAMs, expected 8 and 2"
  incr macro_faults
}
set slot 0
foreach inst [concat $buffers $tables] {
  set box [$inst getBBox]
  set mx [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set my [expr {([$box yMin] + [$box yMax]) / 2.0}]
  lassign [pin_side_centre $inst] px py
  set name [$inst getName]

  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fault "$name is not fixed ([$inst getPlacementStatus])"
    incr macro_faults
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fault "$name lies outside the core"
    incr macro_faults
  }

  # Pins face the centre when the pin edge lies on the macro's side nearest it.
  set towards [expr {($px - $mx) * ($centre_x - $mx) + ($py - $my) * ($centre_y - $my)}]
  set long_side [expr {abs($px - $mx) > abs($py - $my) ? "x" : "y"}]
  set centre_side [expr {abs($centre_x - $mx) > abs($centre_y - $my) ? "x" : "y"}]
  if {$towards <= 0 || ($slot < 8 && $long_side ne $centre_side)} {
    fault "$name ([$inst getOrient]) turns its pins away from the centre"
    incr macro_faults
  }

  if {$slot < 8} {
    set gaps [list south [expr {$my - [$core yMin]}] north [expr {[$core yMax] - $my}] \
                   west [expr {$mx - [$core xMin]}] east [expr {[$core xMax] - $mx}]]
    set side [lindex [lsort -real -stride 2 -index 1 $gaps] 0]
    if {$side ne [dict get $group_side $slot]} {
      fault "$name (group $slot) stands at the $side side, expected [dict get $group_side $slot]"
      incr macro_faults
    }
  } else {
    # Engine 0 east of the centre and engine 1 west of it, both upright.
    set engine [expr {$slot - 8}]
    set east [expr {$mx > $centre_x}]
    if {($engine == 0 && !$east) || ($engine == 1 && $east)} {
      fault "$name (engine $engine) is not in its half"
      incr macro_faults
    }
    if {[$box dx] > [$box dy]} {
      fault "$name (engine $engine) lies flat"
      incr macro_faults
    }
  }

  # Keep-out: no row comes within the halo.
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    if {[$rbox xMin] < [$box xMax] + $halo && [$rbox xMax] > [$box xMin] - $halo &&
        [$rbox yMin] < [$box yMax] + $halo && [$rbox yMax] > [$box yMin] - $halo} {
      fault "$name: row [$row getName] inside the $::env(MACRO_HALO) um halo"
      incr macro_faults
      break
    }
  }
  incr slot
}
set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} { incr soft }
}
if {$soft < 8} {
  fault "$soft soft blockages, expected one in each of the eight ring openings"
  incr macro_faults
}
if {$macro_faults == 0} { pass "10 SRAMs on their sides, pins to the centre, halos of $::env(MACRO_HALO) um clear, $soft soft blockages" }

# SCAN CHAINS
# Chain k runs from the flop on link_rx[k] through scan data inputs to the
# flop that drives link_tx[k], and every scan flop lies on exactly one chain.
proc pad_net {port pin} {
  set bterm [[ord::get_db_block] findBTerm $port]
  foreach iterm [[$bterm getNet] getITerms] {
    if {[string match PAD* [[[$iterm getInst] getMaster] getType]]} {
      return [[[$iterm getInst] findITerm $pin] getNet]
    }
  }
  return NULL
}
proc reaches_pad {net target} {
  set nets [list $net]
  set seen [dict create]
  while {[llength $nets]} {
    set further {}
    foreach net $nets {
      if {$net eq $target} { return 1 }
      if {[dict exists $seen $net]} continue
      dict set seen $net 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[regexp {^sg13g2_(buf|inv)_} [[[$iterm getInst] getMaster] getName]]} {
          foreach out [[$iterm getInst] getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend further [$out getNet] }
          }
        }
      }
    }
    set nets $further
  }
  return 0
}

# Scan data inputs on a net, or anywhere in the tree of buffers and inverters
# that repair builds on it, or behind a lockup latch.
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  set seen [dict create]
  while {[llength $nets]} {
    set further {}
    foreach net $nets {
      if {[dict exists $seen $net]} continue
      dict set seen $net 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
          lappend found $inst
        } elseif {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]
                  || ([string match scan_lockup_* [$inst getName]] && [[$iterm getMTerm] getName] eq "D")} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend further [$out getNet] }
          }
        }
      }
    }
    set nets $further
  }
  return $found
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} { incr scan_flops }
}
set lengths {}
set chain_faults 0
set seen [dict create]
for {set k 0} {$k < 32} {incr k} {
  set net [pad_net "link_rx\[$k\]" p2c]
  set tx [pad_net "link_tx\[$k\]" c2p]
  set length 0
  set ended 0
  while {$net ne "NULL"} {
    set loads [scan_loads $net]
    if {[llength $loads] > 1} {
      fault "chain $k forks at net [$net getName]"
      incr chain_faults
    }
    set next [expr {[llength $loads] ? [lindex $loads 0] : "NULL"}]
    if {$next eq "NULL"} break
    if {[dict exists $seen [$next getName]]} {
      fault "chain $k meets [$next getName] a second time"
      incr chain_faults
      break
    }
    dict set seen [$next getName] $k
    set last $next
    incr length
    set net [[$next findITerm Q] getNet]
    if {$net ne "NULL" && [reaches_pad $net $tx]} {
      set ended 1
      break
    }
  }
  if {!$ended} {
    fault "chain $k does not end at the flop that drives link_tx\[$k\] ($length flops, the last [expr {$length ? [$last getName] : {none}}])"
    incr chain_faults
  }
  lappend lengths $length
}
if {[dict size $seen] != $scan_flops} {
  fault "[dict size $seen] of $scan_flops scan flops lie on the chains"
  incr chain_faults
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
if {$longest > 1.1 * $shortest + 8} {
  fault "chains from $shortest to $longest flops are not balanced"
  incr chain_faults
}
if {$chain_faults == 0} { pass "32 chains from link_rx\[k\] to link_tx\[k\], $scan_flops flops, $shortest to $longest a chain" }

# ROUTING LAYERS
# Signals on Metal1 to Metal5; inside the core the grid lies on TopMetal1 and
# TopMetal2 with Metal1 rails, and on Metal5 only over the upright SRAMs. The
# wires from the ring out to the pads' supply pins are left out.
if {$::env(MAX_ROUTING_LAYER) ne "Metal5" || $::env(MIN_ROUTING_LAYER) ni {Metal1 Metal2}} {
  fault "signal layers $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), expected within Metal1 to Metal5"
}
set layer_faults 0
set upright_boxes {}
foreach inst [concat $buffers $tables] {
  if {[$inst getOrient] in {R0 R180 MX MY}} { lappend upright_boxes [$inst getBBox] }
}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getWireShapeType] eq "DRCFILL"} continue
      set layer [[$box getTechLayer] getName]
      if {$layer in {Metal1 TopMetal1 TopMetal2}} continue
      if {[$box xMax] <= [$core xMin] || [$box xMin] >= [$core xMax] ||
          [$box yMax] <= [$core yMin] || [$box yMin] >= [$core yMax]} continue
      set over 0
      if {$layer eq "Metal5"} {
        foreach macro $upright_boxes {
          if {[$box xMin] >= [$macro xMin] - $halo && [$box xMax] <= [$macro xMax] + $halo &&
              [$box yMin] >= [$macro yMin] - $halo && [$box yMax] <= [$macro yMax] + $halo} {
            set over 1
            break
          }
        }
      }
      if {!$over} {
        incr layer_faults
        if {$layer_faults <= 5} { fault "$net strap on $layer at ([um [$box xMin]], [um [$box yMin]])" }
      }
    }
  }
}
if {$layer_faults == 0} { pass "signals $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), grid on Metal1, TopMetal1, TopMetal2 and Metal5 over the upright SRAMs" }

if {[llength $faults] > 0} {
  puts "check_floorplan: [llength $faults] faults"
  exit 1
}
puts "check_floorplan: all targets met"
exit 0
