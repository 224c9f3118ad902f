# GRID
# One group at the middle of each tile. A group whose tile middle falls on an
# SRAM, its halo or a ring opening goes to the nearest free rows.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set spare_columns 12
set spare_rows 12

# MIX
# Name, cell and tie net of each cell in a group. A tie-low cell drives its
# net, and every input of a cell on that net is held low by it; each net stays
# within the library's fanout limit of 8. The spare flop's reset is held
# asserted, so it holds 0 from power-up. The tie-high cell drives nothing and
# gives a metal fix a constant one in every group.
set spare_mix {
  nand0  sg13g2_nand2_1  low0
  nand1  sg13g2_nand2_1  low0
  tielo0 sg13g2_tielo    low0
  nor0   sg13g2_nor2_1   low0
  nor1   sg13g2_nor2_1   low0
  inv0   sg13g2_inv_2    low1
  inv1   sg13g2_inv_2    low1
  tielo1 sg13g2_tielo    low1
  mux0   sg13g2_mux2_1   low1
  andor0 sg13g2_a21o_1   low1
  |      -               -
  buf0   sg13g2_buf_2    low2
  tielo2 sg13g2_tielo    low2
  flop0  sg13g2_dfrbp_1  low2
  tiehi0 sg13g2_tiehi    -
}

# GROUP SHAPE
# Two rows of cells; '|' starts the upper row.
set first_row {}
set second_row {}
set upper 0
foreach {name cell tie} $spare_mix {
  if {$name eq "|"} { set upper 1; continue }
  if {$upper} { lappend second_row $name $cell } else { lappend first_row $name $cell }
}
set ::spare_site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set ::spare_row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set ::spare_site_x [[$block getCoreArea] xMin]
proc spare_row_width {cells} {
  set width 0
  foreach {name cell} $cells { incr width [[[ord::get_db] findMaster $cell] getWidth] }
  return $width
}
set ::spare_group_width [expr {max([spare_row_width $first_row], [spare_row_width $second_row])}]

# FREE ROWS
# Rows already stop short of every SRAM by its halo. Ring openings and any
# fixed cell are taken out of them as well.
set ::spare_taken {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend ::spare_taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
  if {![$inst isFixed] || [[$inst getMaster] getType] ne "CORE"} continue
  set box [$inst getBBox]
  lappend ::spare_taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set ::spare_row_spans [dict create]
set ::spare_row_orient [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend ::spare_row_spans [$box yMin] [list [$box xMin] [$box xMax]]
  dict set ::spare_row_orient [$box yMin] [$row getOrient]
}

proc spare_free_spans {y} {
  set spans [lsort -integer -index 0 [dict get $::spare_row_spans $y]]
  set top [expr {$y + $::spare_row_height}]
  foreach box $::spare_taken {
    lassign $box x0 y0 x1 y1
    if {$y0 >= $top || $y1 <= $y} continue
    set cut {}
    foreach span $spans {
      lassign $span a b
      if {$x1 <= $a || $x0 >= $b} { lappend cut $span; continue }
      if {$x0 > $a} { lappend cut [list $a $x0] }
      if {$x1 < $b} { lappend cut [list $x1 $b] }
    }
    set spans $cut
  }
  return $spans
}

proc spare_overlap {first second} {
  set spans {}
  foreach one $first {
    foreach two $second {
      set a [expr {max([lindex $one 0], [lindex $two 0])}]
      set b [expr {min([lindex $one 1], [lindex $two 1])}]
      if {$b > $a} { lappend spans [list $a $b] }
    }
  }
  return $spans
}

# Lower left corner of the free two-row place nearest to a group middle.
proc spare_nearest_place {x y} {
  set width $::spare_group_width
  set height [expr {2 * $::spare_row_height}]
  set best {}
  foreach row_y [dict keys $::spare_row_spans] {
    if {![dict exists $::spare_row_spans [expr {$row_y + $::spare_row_height}]]} continue
    set distance_y [expr {abs($row_y + $::spare_row_height - $y)}]
    if {$best ne "" && $distance_y >= [lindex $best 0]} continue
    set spans [spare_overlap [spare_free_spans $row_y] [spare_free_spans [expr {$row_y + $::spare_row_height}]]]
    foreach span $spans {
      lassign $span a b
      if {$b - $a < $width} continue
      set left [expr {min(max($x - $width / 2, $a), $b - $width)}]
      set left [expr {$::spare_site_x + (($left - $::spare_site_x + $::spare_site_width - 1) / $::spare_site_width) * $::spare_site_width}]
      if {$left + $width > $b} continue
      set distance [expr {$distance_y + abs($left + $width / 2 - $x)}]
      if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $left $row_y] }
    }
  }
  if {$best eq ""} { utl::error FLW 1101 "spare_cells: no free place for a group near ($x, $y)" }
  return [lrange $best 1 2]
}

# GROUPS
set step_x [expr {double([$core dx]) / $spare_columns}]
set step_y [expr {double([$core dy]) / $spare_rows}]
set groups 0
set cells 0
set moved 0
set farthest 0
for {set column 0} {$column < $spare_columns} {incr column} {
  for {set row 0} {$row < $spare_rows} {incr row} {
    set prefix [format "spare_%02d_%02d" $column $row]
    set x [expr {round([$core xMin] + ($column + 0.5) * $step_x)}]
    set y [expr {round([$core yMin] + ($row + 0.5) * $step_y)}]
    lassign [spare_nearest_place $x $y] left bottom
    set offset [expr {abs($left + $::spare_group_width / 2 - $x) + abs($bottom + $::spare_row_height - $y)}]
    if {$offset > 10 * $dbu} { incr moved }
    set farthest [expr {max($farthest, $offset)}]
    lappend ::spare_taken [list $left $bottom [expr {$left + $::spare_group_width}] [expr {$bottom + 2 * $::spare_row_height}]]

    set nets [dict create]
    foreach {name cell tie} $spare_mix {
      if {$tie eq "-" || [dict exists $nets $tie]} continue
      dict set nets $tie [odb::dbNet_create $block "${prefix}_$tie"]
    }

    set line_y $bottom
    set line_x $left
    foreach {name cell tie} $spare_mix {
      if {$name eq "|"} {
        set line_y [expr {$bottom + $::spare_row_height}]
        set line_x $left
        continue
      }
      set master [$db findMaster $cell]
      set inst [odb::dbInst_create $block $master "${prefix}_$name"]
      $inst setOrient [dict get $::spare_row_orient $line_y]
      $inst setLocation $line_x $line_y
      # Fixed, so that placement, the clock tree, repairs and the fillers all
      # work round the groups.
      $inst setPlacementStatus FIRM
      incr line_x [$master getWidth]
      incr cells

      if {$cell eq "sg13g2_tielo"} {
        [$inst findITerm L_LO] connect [dict get $nets $tie]
      } elseif {$tie ne "-"} {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
            $iterm connect [dict get $nets $tie]
          }
        }
      }
      # A spare flop kept from changes stops the clock tree builder
      # (ODB-0370), so only its place is fixed.
      if {$cell ne "sg13g2_dfrbp_1"} { $inst setDoNotTouch 1 }
    }
    dict for {tie net} $nets { $net setDoNotTouch 1 }
    incr groups
  }
}
global_connect

puts [format "spare_cells: %d groups of %d cells, %d cells, on a %d x %d grid of %.1f x %.1f um" \
  $groups [expr {$cells / $groups}] $cells $spare_columns $spare_rows [expr {$step_x / $dbu}] [expr {$step_y / $dbu}]]
puts [format "spare_cells: %d groups moved more than 10 um off their grid points, the farthest %.1f um" \
  $moved [expr {double($farthest) / $dbu}]]
