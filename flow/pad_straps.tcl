# PAD FEEDS
# The kit's supply pads bring VDD and VSS to the core on rails 2 to 40 um
# inside their core edge, which the grid's pad connection does not reach. Each
# core supply pad gets a strap of its own from its rail to its net's wire of
# the core ring: a stub on the rail's layer out of the pad, and a bridge on
# the layer that the ring side does not use, so that the bridge can cross the
# other net's ring wire. A second grid pass then puts vias wherever a strap
# meets a wire of its own net on the other top layer.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set width [expr {round($::env(PAD_STRAP_WIDTH) * $dbu)}]

# Pad-local rectangle of the core-side rail that each supply pad feeds, and its layer.
set rails {
  sg13g2_IOPadVdd {VDD TopMetal2 141500 180000}
  sg13g2_IOPadVss {VSS TopMetal1 160000 180000}
}

proc side_of {box} {
  set die [[ord::get_db_block] getDieArea]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set gaps [list south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}] \
                 west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}]]
  lindex [lsort -integer -stride 2 -index 1 $gaps] 0
}

# Shapes on a layer within a box, of one net or of every other one.
proc shapes_in {layer x0 y0 x1 y1 net same} {
  set found {}
  foreach other [[ord::get_db_block] getNets] {
    if {[$other getSigType] ni {POWER GROUND}} continue
    if {($other eq $net) != $same} continue
    foreach swire [$other getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
          lappend found $box
        }
      }
    }
  }
  return $found
}

proc grown {box gap} {
  lassign $box x0 y0 x1 y1
  list [expr {$x0 - $gap}] [expr {$y0 - $gap}] [expr {$x1 + $gap}] [expr {$y1 + $gap}]
}

set made 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $rails $master]} continue
  lassign [dict get $rails $master] net_name pin_layer rail_y0 rail_y1
  set net [$block findNet $net_name]
  set pad [$inst getBBox]
  set side [side_of $pad]

  # The ring side's layer, and the bridge layer across it.
  if {$side in {south north}} {
    set ring_layer TopMetal2
    set bridge_layer TopMetal1
  } else {
    set ring_layer TopMetal1
    set bridge_layer TopMetal2
  }

  # Rail rectangle in die coordinates.
  set rect [odb::Rect]
  $rect init 10000 $rail_y0 70000 $rail_y1
  [$inst getTransform] apply $rect

  # The ring wire of this net on this side: the nearest RING shape toward the core.
  set ring {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getWireShapeType] ne "RING"} continue
      if {[[$box getTechLayer] getName] ne $ring_layer} continue
      switch $side {
        south { set ok [expr {[$box yMin] >= [$pad yMax] && [$box yMax] <= [$core yMin]}] }
        north { set ok [expr {[$box yMax] <= [$pad yMin] && [$box yMin] >= [$core yMax]}] }
        west  { set ok [expr {[$box xMin] >= [$pad xMax] && [$box xMax] <= [$core xMin]}] }
        east  { set ok [expr {[$box xMax] <= [$pad xMin] && [$box xMin] >= [$core xMax]}] }
      }
      if {$ok} { set ring $box }
    }
  }
  if {$ring eq ""} {
    utl::error FLW 980 "pad_straps: no $net_name ring wire beside [$inst getName]"
  }

  # Bridge span from the pad edge to the far side of the ring wire, and stub
  # span from inside the rail to just past the pad edge.
  set reach 5000
  switch $side {
    south { set stub [list [$rect yMin] [expr {[$pad yMax] + $reach}]]; set span [list [expr {[$pad yMax] + 1000}] [$ring yMax]] }
    north { set stub [list [expr {[$pad yMin] - $reach}] [$rect yMax]]; set span [list [$ring yMin] [expr {[$pad yMin] - 1000}]] }
    west  { set stub [list [$rect xMin] [expr {[$pad xMax] + $reach}]]; set span [list [expr {[$pad xMax] + 1000}] [$ring xMax]] }
    east  { set stub [list [expr {[$pad xMin] - $reach}] [$rect xMax]]; set span [list [$ring xMin] [expr {[$pad xMin] - 1000}]] }
  }

  # Slide the strap along the pad to the first place where neither the bridge
  # nor the stub comes within its layer's spacing, and a micron more, of
  # another net's wire. Abutting wires count as a short.
  set placed 0
  if {$side in {south north}} {
    set from [$rect xMin]
    set to [expr {[$rect xMax] - $width}]
  } else {
    set from [$rect yMin]
    set to [expr {[$rect yMax] - $width}]
  }
  set bridge_gap [expr {[[$tech findLayer $bridge_layer] getSpacing] + 1000}]
  set stub_gap [expr {[[$tech findLayer $pin_layer] getSpacing] + 1000}]
  for {set at $from} {$at <= $to} {incr at 500} {
    if {$side in {south north}} {
      set bridge [list $at [lindex $span 0] [expr {$at + $width}] [lindex $span 1]]
      set stub_box [list $at [lindex $stub 0] [expr {$at + $width}] [lindex $stub 1]]
    } else {
      set bridge [list [lindex $span 0] $at [lindex $span 1] [expr {$at + $width}]]
      set stub_box [list [lindex $stub 0] $at [lindex $stub 1] [expr {$at + $width}]]
    }
    if {[llength [shapes_in $bridge_layer {*}[grown $bridge $bridge_gap] $net 0]] == 0
        && [llength [shapes_in $pin_layer {*}[grown $stub_box $stub_gap] $net 0]] == 0} {
      set placed 1
      break
    }
  }
  if {!$placed} {
    utl::error FLW 981 "pad_straps: no room for a strap from [$inst getName] to the ring"
  }

  set swire [odb::dbSWire_create $net ROUTED]
  odb::dbSBox_create $swire [$tech findLayer $pin_layer] {*}$stub_box STRIPE
  odb::dbSBox_create $swire [$tech findLayer $bridge_layer] {*}$bridge STRIPE
  incr made
}
puts "pad_straps: $made supply pads strapped to the core ring"

# VIAS
pdngen -reset
set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}
define_pdn_grid -name {pad_feeds} -existing
add_pdn_connect -grid {pad_feeds} -layers {TopMetal1 TopMetal2}
pdngen -dont_add_pins

# That pass also puts vias where pins of an I/O cell or bond pad overlap on
# the two top layers, over the cell's own TopVia2 cuts (flow/io_vias.tcl);
# they are taken out again.
source $::env(FLOW_DIR)/io_vias.tcl
set removed 0
foreach entry [io_vias_over [io_joined]] {
  lassign $entry box net owner
  odb::dbSBox_destroy $box
  incr removed
}
puts "pad_straps: $removed supply vias over the I/O cells' own TopVia2 cuts removed"

source $::env(FLOW_DIR)/check_supplies.tcl
