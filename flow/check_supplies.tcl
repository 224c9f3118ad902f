# SRAM SUPPLY PINS
# Every Metal4 supply bar of every SRAM must carry at least one via of its own
# net from the grid above.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set metal4 [$tech findLayer Metal4]

proc bar_boxes {inst mterm} {
  set boxes {}
  set transform [$inst getTransform]
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "Metal4"} {
        set rect [odb::Rect]
        $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        $transform apply $rect
        lappend boxes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      }
    }
  }
  return $boxes
}

proc via_boxes {net metal4} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
        set bottom [$via getBottomLayer]
      } else {
        set bottom [$via getBottomLayer]
      }
      if {$bottom eq $metal4} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

set vias(VDD) [via_boxes [$block findNet VDD] $metal4]
set vias(VSS) [via_boxes [$block findNet VSS] $metal4]

set checked 0
set open {}
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} continue
    set net [[$inst getITerm $mterm] getNet]
    if {$net eq "NULL"} {
      lappend open "[$inst getName]/[$mterm getName] (no net)"
      continue
    }
    foreach bar [bar_boxes $inst $mterm] {
      incr checked
      lassign $bar x0 y0 x1 y1
      set reached 0
      foreach via $vias([$net getName]) {
        lassign $via vx0 vy0 vx1 vy1
        if {$vx0 < $x1 && $vx1 > $x0 && $vy0 < $y1 && $vy1 > $y0} {
          set reached 1
          break
        }
      }
      if {!$reached} {
        lappend open "[$inst getName]/[$mterm getName] at $bar"
      }
    }
  }
}
puts "check_supplies: $checked SRAM supply bars checked, [llength $open] without a via"
if {[llength $open] > 0} {
  foreach line [lrange $open 0 19] { puts "  open: $line" }
  utl::error FLW 920 "check_supplies: [llength $open] SRAM supply bars are not connected"
}

# I/O CELLS
# No supply via of the grid over an I/O cell's or bond pad's own TopVia2 cuts
# (flow/io_vias.tcl).
source [file join [file dirname [info script]] io_vias.tcl]
set over [io_vias_over [io_joined]]
puts "check_supplies: [llength $over] supply vias over the I/O cells' own TopVia2 cuts"
if {[llength $over] > 0} {
  foreach entry [lrange $over 0 19] {
    lassign $entry box net owner
    puts "  over: $net via at ([expr {[$box xMin] / 1000.0}], [expr {[$box yMin] / 1000.0}]) um on $owner"
  }
  utl::error FLW 921 "check_supplies: [llength $over] supply vias lie over the own TopVia2 cuts of I/O cells"
}

# CORE SUPPLIES
# Any cell or SRAM left off the grid stops the flow here.
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
