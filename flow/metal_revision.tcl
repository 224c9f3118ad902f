# METAL REVISION PAIRS
# Each pair takes the free sites nearest the cell that drives its bit, that
# cell first, and is set FIRM: left movable, the detailed placer pulled the
# two cells of a pair up to a row apart.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set pairs [dict create]
set fixed {}
foreach inst [$block getInsts] {
  if {[regexp {u_metal_revision\.g_bit\\?\[([0-9]+)\\?\]\.u_(high|low)$} [$inst getName] -> bit side]} {
    dict set pairs $bit $side $inst
  } elseif {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
    set box [$inst getBBox]
    lappend fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[dict size $pairs] != 4} {
  utl::error FLW 1030 "metal_revision: found [dict size $pairs] revision bits with tie cells where there are 4"
}

set taken {}
foreach bit [lsort -integer [dict keys $pairs]] {
  if {[dict size [dict get $pairs $bit]] != 2} {
    utl::error FLW 1031 "metal_revision: bit $bit lacks one cell of its tie pair"
  }
  set high [dict get $pairs $bit high]
  set low [dict get $pairs $bit low]

  # DRIVING CELL
  set loads {}
  foreach {inst pin} [list $high L_HI $low L_LO] {
    set net [[$inst findITerm $pin] getNet]
    lappend loads [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]] - 1}]
  }
  lassign $loads high_loads low_loads
  if {($high_loads > 0) == ($low_loads > 0)} {
    utl::error FLW 1032 "metal_revision: bit $bit has loads on [expr {$high_loads > 0 ? "both cells" : "neither cell"}] of its pair"
  }
  if {$high_loads > 0} {
    set driver $high
    set partner $low
  } else {
    set driver $low
    set partner $high
  }
  set width [expr {[[$driver getMaster] getWidth] + [[$partner getMaster] getWidth]}]

  # NEAREST FREE SITES
  # Rows, and the row segments between the SRAMs, are tried by distance from
  # the driving cell, and in each the sites outward from it, until the pair
  # overlaps no fixed cell or other pair.
  lassign [$driver getLocation] x y
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [expr {abs([$box yMin] - $y) + max(0, [$box xMin] - $x, $x - [$box xMax])}] $row]
  }
  set place ""
  foreach entry [lsort -integer -index 0 $rows] {
    lassign $entry distance row
    if {$distance > 20 * [[$row getBBox] dy]} break
    set box [$row getBBox]
    set pitch [$row getSpacing]
    set start [expr {[$box xMin] + max(0, min($x, [$box xMax] - $width) - [$box xMin]) / $pitch * $pitch}]
    for {set step 0} {$step < 400 && $place eq ""} {incr step} {
      set left [expr {$start + (($step % 2) ? -1 : 1) * (($step + 1) / 2) * $pitch}]
      if {$left < [$box xMin] || $left + $width > [$box xMax]} continue
      set free 1
      foreach other [concat $fixed $taken] {
        lassign $other other_x0 other_y0 other_x1 other_y1
        if {$other_x0 < $left + $width && $other_x1 > $left && $other_y0 < [$box yMax] && $other_y1 > [$box yMin]} {
          set free 0
          break
        }
      }
      if {$free} {
        set place [list $row $left]
      }
    }
    if {$place ne ""} break
  }
  if {$place eq ""} {
    utl::error FLW 1033 "metal_revision: no free sites for bit $bit's pair near its driving cell"
  }

  # PLACE THE PAIR
  lassign $place row left
  set bottom [[$row getBBox] yMin]
  set position $left
  foreach inst [list $driver $partner] {
    $inst setOrient [$row getOrient]
    $inst setLocation $position $bottom
    $inst setPlacementStatus FIRM
    set position [expr {$position + [[$inst getMaster] getWidth]}]
  }
  lappend taken [list $left $bottom [expr {$left + $width}] [[$row getBBox] yMax]]
  puts [format "metal_revision: bit %d, %s %s at (%.2f, %.2f) and %s %s at (%.2f, %.2f), %s" \
    $bit [[$driver getMaster] getName] [$driver getName] [expr {double($left) / $dbu}] [expr {double($bottom) / $dbu}] \
    [[$partner getMaster] getName] [$partner getName] [expr {double([lindex [$partner getLocation] 0]) / $dbu}] \
    [expr {double($bottom) / $dbu}] [$row getOrient]]
}
