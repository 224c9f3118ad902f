# CORE SIZE
# The core is square and sized so that the synthesized cells and the ten SRAMs
# fill CORE_UTILIZATION_TARGET percent of it. Pads, corners and bond pads sit
# outside the core and are not counted.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set pads 0
set pad_width 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  switch -glob -- [$master getType] {
    PAD* {
      incr pads
      set pad_width [expr {max($pad_width, double([$master getWidth]) / $dbu)}]
    }
    COVER* { }
    BLOCK* { set macro_area [expr {$macro_area + $area}] }
    default { set cell_area [expr {$cell_area + $area}] }
  }
}
set target [expr {$::env(CORE_UTILIZATION_TARGET) / 100.0}]
set edge [expr {sqrt(($cell_area + $macro_area) / $target)}]

# Round up to whole sites across and whole rows up, so that the rows lose nothing.
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core_width [expr {ceil($edge / $site_width) * $site_width}]
set core_height [expr {ceil($edge / $row_height) * $row_height}]

# DIE
# Seal ring and bond pads, the pad cells, then the gap that holds the core ring.
set inset [expr {$::env(PAD_RING_OFFSET) + $::env(PAD_RING_DEPTH) + $::env(CORE_RING_GAP)}]
set die [expr {ceil(max($core_width, $core_height) + 2 * $inset)}]

# A die too small for its pad ring grows to fit the fullest edge, with room
# for a filler of at least 5 um between every two pads.
set per_edge [expr {ceil($pads / 4.0)}]
set pad_edge [expr {$per_edge * $pad_width + ($per_edge + 1) * 5.0 + 2 * ($::env(PAD_RING_OFFSET) + $::env(PAD_RING_DEPTH))}]
if {$pad_edge > $die} {
  puts "floorplan: the pad ring needs a die of $pad_edge um, so the core is larger than its utilization target"
  set die [expr {ceil($pad_edge)}]
  set core_width [expr {floor(($die - 2 * $inset) / $site_width) * $site_width}]
  set core_height [expr {floor(($die - 2 * $inset) / $row_height) * $row_height}]
}
set core_x [expr {round(($die - $core_width) / 2 / $site_width) * $site_width}]
set core_y [expr {round(($die - $core_height) / 2 / $row_height) * $row_height}]

set ::env(DIE_AREA) [list 0 0 $die $die]
set ::env(CORE_AREA) [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.0f um, utilization %.2f%%" \
  $cell_area $macro_area $core_width $core_height $die \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

set report [open $::env(REPORTS_DIR)/floorplan_size.txt w]
puts $report [format "cell_area %.3f macro_area %.3f core_width %.3f core_height %.3f die %.0f" \
  $cell_area $macro_area $core_width $core_height $die]
close $report
