# SRAMS
# The buffer SRAMs are taken in name order as groups 0 to 7 and the table
# SRAMs as engines 0 and 1.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap entry [lsort -dictionary -index 0 $found] { lindex $entry 1 }]
}

set buffers [instances_of RM_IHPSG13_2P_512x32_c2_bm_bist]
set tables [instances_of RM_IHPSG13_1P_64x64_c2_bm_bist]
if {[llength $buffers] != 8 || [llength $tables] != 2} {
  utl::error FLW 910 "macros: found [llength $buffers] buffer and [llength $tables] table SRAMs, expected 8 and 2"
}

# SIZES
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set core_edge [expr {double([$core dx]) / $dbu}]
set buffer_master [[lindex $buffers 0] getMaster]
set length [expr {double([$buffer_master getWidth]) / $dbu}]
set depth [expr {double([$buffer_master getHeight]) / $dbu}]
set table_master [[lindex $tables 0] getMaster]
set table_length [expr {double([$table_master getWidth]) / $dbu}]
set table_depth [expr {double([$table_master getHeight]) / $dbu}]

# The periphery band keeps the link logic and the receive FIFOs beside their
# pads. What is left of each side is split between the opening in the middle
# of each pair and the opening at the corner. A core too small for both gives
# up band depth before the openings shrink below MIN_OPENING.
set band $::env(PERIPHERY_BAND)
set opening [expr {($core_edge - 2 * $band - 2 * $length - $depth) / 2.0}]
if {$opening < $::env(MIN_OPENING)} {
  set opening $::env(MIN_OPENING)
  set band [expr {($core_edge - 2 * $opening - 2 * $length - $depth) / 2.0}]
  puts [format "macros: the periphery band shrinks to %.1f um to keep %.1f um openings" $band $opening]
  if {$band < 0} {
    utl::error FLW 911 "macros: the core is too small for the SRAM ring"
  }
}
set near $band
set second [expr {$band + $length + $opening}]
set far [expr {$core_edge - $band - $depth}]
set far_second [expr {$core_edge - $band - 2 * $length - $opening}]
set far_first [expr {$core_edge - $band - $length}]

# RING
# A pinwheel: each side's pair starts at one corner and stops short of the
# next side's pair, and every SRAM turns its pins to the centre. Group g sits
# behind ports 4g to 4g+3.
set ring [list \
  0 $near $near MX \
  1 $second $near MX \
  2 $far $near R270 \
  3 $far $second R270 \
  4 $far_first $far R0 \
  5 $far_second $far R0 \
  6 $near $far_first R90 \
  7 $near $far_second R90]

# Lookup engine 0 serves ports 0 to 15 from the east of the ring's inside,
# engine 1 ports 16 to 31 from the west. Both stand upright, halfway up, with
# their pins to the centre and TABLE_SETBACK um between their backs and the
# pin edges of the buffer SRAMs behind them. Lying flat, a table closes both
# vertical signal layers over its length, and near a buffer SRAM's pin edge
# that left global routing with more wires than tracks.
set inside [expr {$band + $depth + $::env(TABLE_SETBACK)}]
set table_y [expr {($core_edge - $table_length) / 2.0}]
set ring [concat $ring [list \
  e0 [expr {$core_edge - $inside - $table_depth}] $table_y R270 \
  e1 $inside $table_y R90]]

# PLACEMENT
# Origins go to the site and row grid of the core.
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
foreach {slot x y orient} $ring {
  if {[string match e* $slot]} {
    set inst [lindex $tables [string range $slot 1 end]]
  } else {
    set inst [lindex $buffers $slot]
  }
  set x [expr {$core_x + round($x / $site_width) * $site_width}]
  set y [expr {$core_y + round($y / $row_height) * $row_height}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
  puts [format "macros: %-3s %-60s %9.2f %9.2f %s" $slot [$inst getName] $x $y $orient]
}

# OPENINGS
# A soft blockage down the middle of each opening keeps a channel of
# OPENING_CHANNEL um clear of the placer's logic for the link-clock and
# crossing nets that pass the ring; buffers may still be legalized there.
set h $::env(MACRO_HALO)
set channel [expr {min($::env(OPENING_CHANNEL), $opening - 2 * $h)}]
set south_middle [expr {$near + $length + $opening / 2.0}]
set south_corner [expr {$second + $length + $opening / 2.0}]
set north_middle [expr {$far_second + $length + $opening / 2.0}]
set north_corner [expr {$near + $depth + $opening / 2.0}]
set openings [list \
  x $south_middle $near \
  x $south_corner $near \
  y $far $south_middle \
  y $far $south_corner \
  x $north_middle $far \
  x $north_corner $far \
  y $near $north_middle \
  y $near $north_corner]
foreach {across x y} $openings {
  if {$across eq "x"} {
    set box [list [expr {$x - $channel / 2.0}] $y [expr {$x + $channel / 2.0}] [expr {$y + $depth}]]
  } else {
    set box [list $x [expr {$y - $channel / 2.0}] [expr {$x + $depth}] [expr {$y + $channel / 2.0}]]
  }
  lassign $box x0 y0 x1 y1
  set blockage [odb::dbBlockage_create $block \
    [expr {round(($core_x + $x0) * $dbu)}] [expr {round(($core_y + $y0) * $dbu)}] \
    [expr {round(($core_x + $x1) * $dbu)}] [expr {round(($core_y + $y1) * $dbu)}]]
  $blockage setSoft
}
