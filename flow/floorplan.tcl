# CORE AND DIE
# Die and core come from DIE_AREA and CORE_AREA of the configuration. The
# cell and macro area of the netlist is written for check-floorplan, which
# reports the utilization that it gives. Pads, corners and bond pads sit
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

lassign $::env(DIE_AREA) die_x0 die_y0 die_x1 die_y1
lassign $::env(CORE_AREA) core_x0 core_y0 core_x1 core_y1
set die [expr {$die_x1 - $die_x0}]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]

# PAD RING ROOM
# Every edge needs room for its pads with a filler of at least 5 um between
# every two, and the core must stay clear of the pad cells. The core ring's
# gap may come out a row short, since the core's corners lie on the grid.
set per_edge [expr {ceil($pads / 4.0)}]
set pad_edge [expr {$per_edge * $pad_width + ($per_edge + 1) * 5.0 + 2 * ($::env(PAD_RING_OFFSET) + $::env(PAD_RING_DEPTH))}]
if {$pad_edge > $die} {
  utl::error FLW 1020 "floorplan: the pad ring needs a die of $pad_edge um, the outline gives $die um"
}
set pad_inset [expr {$::env(PAD_RING_OFFSET) + $::env(PAD_RING_DEPTH)}]
set gap [expr {min($core_x0 - $die_x0, $core_y0 - $die_y0, $die_x1 - $core_x1, $die_y1 - $core_y1) - $pad_inset}]
if {$gap < $::env(CORE_RING_GAP) - 10} {
  utl::error FLW 1021 "floorplan: the core comes within [format %.2f $gap] um of the pad cells, which leaves no room for the core ring"
}

puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.0f um, core ring gap %.2f um, utilization %.2f%%" \
  $cell_area $macro_area $core_width $core_height $die $gap \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

set report [open $::env(REPORTS_DIR)/floorplan_size.txt w]
puts $report [format "cell_area %.3f macro_area %.3f core_width %.3f core_height %.3f die %.0f" \
  $cell_area $macro_area $core_width $core_height $die]
close $report

# METAL REVISION
# The tie pairs of the metal revision are kept as synthesis left them. The
# dead-logic removal would drop each unused cell, and the tie fanout repair
# would replace each used one by a new cell at its load. The unused cell's
# output is left open, without the one-pin net that synthesis gave it.
set revision_cells {}
foreach inst [$block getInsts] {
  if {[string match *u_metal_revision.g_bit* [$inst getName]]} {
    lappend revision_cells $inst
  }
}
if {[llength $revision_cells] != 8} {
  utl::error FLW 1022 "floorplan: found [llength $revision_cells] metal revision tie cells where there are 8"
}
foreach inst $revision_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] == 1} {
      odb::dbNet_destroy $net
    }
  }
  $inst setDoNotTouch 1
}
