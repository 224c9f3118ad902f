# SUPPLY FEED POINTS
# Sign-off's drop analysis is fed where the core supply pads meet the grid:
# on the strap that pad_straps.tcl lays on each VDD or VSS pad's rail, at the
# middle of its part inside the pad. Prints the [power] sources of the
# sign-off configuration for this layout.
read_db $::env(LAMONI_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

foreach {net master} {VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss} {
  set points {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] pad_x0 pad_y0 pad_x1 pad_y1
    set best {}
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} continue
        set x0 [expr {max([$box xMin], $pad_x0)}]
        set y0 [expr {max([$box yMin], $pad_y0)}]
        set x1 [expr {min([$box xMax], $pad_x1)}]
        set y1 [expr {min([$box yMax], $pad_y1)}]
        if {$x0 >= $x1 || $y0 >= $y1} continue
        set layer [[$box getTechLayer] getName]
        set area [expr {double($x1 - $x0) * ($y1 - $y0)}]
        if {$best eq "" || $area > [lindex $best 0]} {
          set best [list $area $layer [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]]
        }
      }
    }
    if {$best eq ""} {
      utl::error FLW 970 "power_sources: no $net wire reaches [$inst getName]"
    }
    lassign $best area layer x y
    lappend points [format {["%s", %.2f, %.2f]} $layer $x $y]
  }
  puts "sources.$net = \[[join $points {, }]\]"
}
