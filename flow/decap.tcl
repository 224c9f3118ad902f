# DECOUPLING CAPACITANCE
# Placed after global routing and before detailed routing, so that the router
# sees the cells' Metal1. They are FIXED from here on: moved or added after
# routing, that Metal1 can break the spacing to routed pins. The kit's LEF
# makes them fillers (CORE SPACER), so remove_fillers would delete them all.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Capacitance of each cell in fF, slow models at 1.08 V (scripts/decap_cap.sh).
set ::decap_masters {}
foreach {name capacitance} $::env(DECAP_CELLS) {
  set master [$db findMaster $name]
  if {$master eq "NULL"} { utl::error FLW 1101 "decap: no master $name" }
  lappend ::decap_masters [list $master [$master getWidth] $capacitance]
}
set ::decap_masters [lsort -integer -decreasing -index 1 $::decap_masters]
set budget [expr {$::env(DECAP_BUDGET_PF) * 1000.0}]

# FREE GAPS
# Every placed cell in the rows and every hard blockage. A gap is
# {row x0 sites}, with x0 on the row's site grid.
set occupied [dict create]
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || ![[$inst getMaster] isCore]} continue
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y [[$inst getMaster] getHeight]} {
    dict lappend occupied $y [list [$box xMin] [$box xMax]]
  }
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] >= [$box yMax] || [$row_box yMax] <= [$box yMin]} continue
    dict lappend occupied [$row_box yMin] [list [$box xMin] [$box xMax]]
  }
}

# Free spans are cut every DECAP_PIECE um along the row, so that the sites
# kept free recur along it and a piece's centre tells where it lies.
set gaps {}
set free_sites 0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  set site [$row getSpacing]
  set piece [expr {max(1, int($::env(DECAP_PIECE) * $dbu / $site))}]
  set x0 [$row_box xMin]
  set x1 [$row_box xMax]
  set y [$row_box yMin]
  set cells {}
  if {[dict exists $occupied $y]} {
    set cells [lsort -integer -index 0 [dict get $occupied $y]]
  }
  lappend cells [list $x1 $x1]
  set x $x0
  foreach cell $cells {
    lassign $cell left right
    if {$right < $x0 || $left > $x1} continue
    set first [expr {($x - $x0) / $site}]
    set last [expr {($left - $x0) / $site}]
    while {$first < $last} {
      set end [expr {min($last, ($first / $piece + 1) * $piece)}]
      lappend gaps [list $row [expr {$x0 + $first * $site}] [expr {$end - $first}]]
      incr free_sites [expr {$end - $first}]
      set first $end
    }
    set x [expr {max($x, $x0 + (($right - $x0 + $site - 1) / $site) * $site)}]
  }
}
puts "decap: $free_sites free sites in [llength $gaps] pieces"

# GAP FILL
# Cells are packed from the widest, centred in the part of the gap that is
# not kept free, so that both neighbours keep room to grow. Returns the
# capacitance and the sites taken.
proc usable_sites {gap} {
  set sites [lindex $gap 2]
  expr {max(0, $sites - max($::env(DECAP_KEEP_SITES), int(ceil($sites * $::env(DECAP_KEEP_SHARE)))))}
}

set ::decap_count 0
set ::decap_placed [dict create]
proc fill_gap {gap category limit} {
  lassign $gap row x sites
  set site [$row getSpacing]
  set usable [expr {min([usable_sites $gap], $limit)}]
  set picks {}
  set taken 0
  foreach entry $::decap_masters {
    set span [expr {[lindex $entry 1] / $site}]
    while {$usable - $taken >= $span} {
      lappend picks $entry
      incr taken $span
    }
  }
  set x [expr {$x + (($sites - $taken) / 2) * $site}]
  set added 0.0
  foreach entry $picks {
    lassign $entry master width capacitance
    set inst [odb::dbInst_create [ord::get_db_block] $master "decap_${category}_[incr ::decap_count]"]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
    incr x $width
    set added [expr {$added + $capacitance}]
    dict incr ::decap_placed "$category [$master getName]"
  }
  list $added $taken
}

# CATEGORIES
# Each gap with usable sites belongs to the first category whose region
# holds its centre.
set clock_buffers {}
foreach inst [$block getInsts] {
  if {[regexp {^clk_core_(trunk_[0-9]+|half[0-9]+|quarter[0-9]+)$} [$inst getName]]} {
    set box [$inst getBBox]
    lappend clock_buffers [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }
}
if {$clock_buffers eq ""} { utl::error FLW 1102 "decap: no clock trunk or H-tree buffer found" }
set clock_reach [expr {$::env(DECAP_CLOCK_DISTANCE) * $dbu}]

# The rows stop at the SRAM halo, so the SRAM band starts there.
set sram_boxes {}
set sram_reach [expr {($::env(MACRO_HALO) + $::env(DECAP_SRAM_DISTANCE)) * $dbu}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend sram_boxes [list [expr {[$box xMin] - $sram_reach}] [expr {[$box yMin] - $sram_reach}] \
                           [expr {[$box xMax] + $sram_reach}] [expr {[$box yMax] + $sram_reach}]]
}

# Bins of the core, by cell area over row area. The densest share of the
# bins that are mostly rows counts as dense.
set core [$block getCoreArea]
set bin [expr {$::env(DECAP_BIN) * $dbu}]
set cell_area [dict create]
set row_area [dict create]
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || ![[$inst getMaster] isCore]} continue
  set box [$inst getBBox]
  set key [list [expr {([$box xMin] - [$core xMin]) / $bin}] [expr {([$box yMin] - [$core yMin]) / $bin}]]
  dict incr cell_area $key [expr {[$box dx] * [$box dy]}]
}
foreach row [$block getRows] {
  set row_box [$row getBBox]
  set by [expr {([$row_box yMin] - [$core yMin]) / $bin}]
  for {set bx [expr {([$row_box xMin] - [$core xMin]) / $bin}]} {[$core xMin] + $bx * $bin < [$row_box xMax]} {incr bx} {
    set left [expr {max([$row_box xMin], [$core xMin] + $bx * $bin)}]
    set right [expr {min([$row_box xMax], [$core xMin] + ($bx + 1) * $bin)}]
    dict incr row_area [list $bx $by] [expr {($right - $left) * [$row_box dy]}]
  }
}
set densities {}
dict for {key area} $row_area {
  if {$area < 0.75 * $bin * $bin} continue
  set used [expr {[dict exists $cell_area $key] ? [dict get $cell_area $key] : 0}]
  lappend densities [list $key [expr {double($used) / $area}]]
}
set densities [lsort -real -decreasing -index 1 $densities]
set dense_count [expr {int(ceil([llength $densities] * $::env(DECAP_DENSE_SHARE)))}]
set dense_bins [dict create]
foreach entry [lrange $densities 0 [expr {$dense_count - 1}]] {
  dict set dense_bins [lindex $entry 0] 1
}
puts [format "decap: %d dense bins of %d, %.1f%% to %.1f%% of their rows taken by cells" $dense_count [llength $densities] \
  [expr {100 * [lindex $densities [expr {$dense_count - 1}] 1]}] [expr {100 * [lindex $densities 0 1]}]]

set by_category [dict create clock {} sram {} dense {} rest {}]
foreach gap $gaps {
  if {[usable_sites $gap] == 0} continue
  lassign $gap row gap_x sites
  set x [expr {$gap_x + $sites * [$row getSpacing] / 2}]
  set y [expr {([[$row getBBox] yMin] + [[$row getBBox] yMax]) / 2}]
  set category rest
  foreach {cx cy} $clock_buffers {
    if {hypot($x - $cx, $y - $cy) <= $clock_reach} { set category clock; break }
  }
  if {$category eq "rest"} {
    foreach box $sram_boxes {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { set category sram; break }
    }
  }
  if {$category eq "rest"} {
    set key [list [expr {($x - [$core xMin]) / $bin}] [expr {($y - [$core yMin]) / $bin}]]
    if {[dict exists $dense_bins $key]} { set category dense }
  }
  dict lappend by_category $category $gap
}

# PLACEMENT
# The first three categories take every usable site while the budget lasts.
# The rest takes the same share of each gap's usable sites, as much as the
# budget still asks, with what a gap could not take carried to the next. The
# share is asked 2% over the remainder and the fill stops at the budget, so
# gaps too small for a cell cannot leave it short.
set placed 0.0
set capacitance [dict create]
foreach category {clock sram dense} {
  set added 0.0
  foreach gap [dict get $by_category $category] {
    if {$placed + $added >= $budget} break
    set added [expr {$added + [lindex [fill_gap $gap $category 1000000] 0]}]
  }
  dict set capacitance $category $added
  set placed [expr {$placed + $added}]
}

set rest_sites 0
foreach gap [dict get $by_category rest] {
  incr rest_sites [usable_sites $gap]
}
lassign [lindex $::decap_masters 0] master width best
set per_site [expr {$best / ($width / double([[lindex [$block getRows] 0] getSpacing]))}]
set share [expr {$rest_sites > 0 ? min(1.0, 1.02 * max(0.0, $budget - $placed) / ($rest_sites * $per_site)) : 0.0}]
set carry 0.0
set added 0.0
foreach gap [dict get $by_category rest] {
  if {$placed + $added >= $budget} break
  set want [expr {[usable_sites $gap] * $share * $per_site + $carry}]
  set gap_added [lindex [fill_gap $gap rest [expr {int(ceil($want / $per_site))}]] 0]
  set carry [expr {$want - $gap_added}]
  set added [expr {$added + $gap_added}]
}
dict set capacitance rest $added
set placed [expr {$placed + $added}]

# POWER PINS AND REPORT
global_connect

set left_sites 0
foreach row [$block getRows] {
  incr left_sites [$row getSiteCount]
}
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || ![[$inst getMaster] isCore]} continue
  set left_sites [expr {$left_sites - [[$inst getMaster] getWidth] / [[lindex [$block getRows] 0] getSpacing]}]
}
foreach category {clock sram dense rest} {
  set cells {}
  foreach entry $::decap_masters {
    set name [[lindex $entry 0] getName]
    set count [expr {[dict exists $::decap_placed "$category $name"] ? [dict get $::decap_placed "$category $name"] : 0}]
    lappend cells "$count $name"
  }
  puts [format "decap: %-5s %9.1f pF, %s" $category [expr {[dict get $capacitance $category] / 1000.0}] [join $cells ", "]]
}
puts [format "decap: total %.1f pF of a budget of %.1f pF in %d cells; %d of %d free sites left free (%.1f%%)" \
  [expr {$placed / 1000.0}] [expr {$budget / 1000.0}] $::decap_count $left_sites $free_sites \
  [expr {100.0 * $left_sites / $free_sites}]]
if {$placed < $budget - [lindex $::decap_masters end 2]} {
  utl::warn FLW 1103 "decap: the free sites hold [format %.1f [expr {$placed / 1000.0}]] pF, short of the budget"
}
