# MACRO LEGALITY
# Every SRAM lies inside the core, on the manufacturing grid, fixed, in an
# orientation that its LEF allows, and clear of every other SRAM by two halos.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
set halo [expr {round($::env(MACRO_HALO) * [$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} { lappend macros $inst }
}

set faults {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  lassign [$inst getOrigin] x y
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend faults "$name is [$inst getPlacementStatus]"
  }
  if {$x % $grid || $y % $grid} {
    lappend faults "$name at ($x, $y) is off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "$name lies outside the core"
  }
  set master [$inst getMaster]
  set turned [expr {[$inst getOrient] in {R90 R270 MXR90 MYR90}}]
  if {$turned && ![$master getSymmetryR90]} {
    lappend faults "$name is turned, which its LEF does not allow"
  }
  foreach other $macros {
    if {$other eq $inst || [$other getName] < $name} continue
    set obox [$other getBBox]
    if {[$obox xMin] < [$box xMax] + 2 * $halo && [$obox xMax] > [$box xMin] - 2 * $halo &&
        [$obox yMin] < [$box yMax] + 2 * $halo && [$obox yMax] > [$box yMin] - 2 * $halo} {
      lappend faults "$name and [$other getName] come closer than two halos"
    }
  }
}
puts "check_macros: [llength $macros] macros checked"
if {[llength $faults] > 0} {
  foreach line $faults { puts "  illegal: $line" }
  utl::error FLW 960 "check_macros: [llength $faults] illegal macro placements"
}
