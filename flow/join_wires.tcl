# CROWDED WIRE POINTS
# The router writes every wire segment and via as a path of its own. Where
# five of them end at one point of a layer (four segments in a cross and a
# via), OpenROAD's extraction of the DEF can join only four of them, so one
# branch of the net goes unannotated, depending on the order of the paths.
# The straight runs through such a point are written again as single
# segments, which leaves the metal as it was.
set crowded_ends 5
set decoder [odb::dbWireDecoder]
set encoder [odb::dbWireEncoder]

# Paths of a wire as items {segment|via|rect layer type x y ...}; empty where
# the wire holds anything else, such as rules, extensions or junctions.
proc wire_items {wire} {
  set decoder $::decoder
  $decoder begin $wire
  set items {}
  set layer NULL
  set point {}
  while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    switch $op \
      $::odb::dbWireDecoder_PATH {
        set layer [$decoder getLayer]
        set type [$decoder getWireType]
        set point {}
      } \
      $::odb::dbWireDecoder_POINT {
        set next [$decoder getPoint]
        if {$point ne {}} { lappend items [list segment $layer $type {*}$point {*}$next] }
        set point $next
      } \
      $::odb::dbWireDecoder_TECH_VIA - \
      $::odb::dbWireDecoder_VIA {
        if {$op == $::odb::dbWireDecoder_TECH_VIA} { set via [$decoder getTechVia] } else { set via [$decoder getVia] }
        lappend items [list via $layer $type {*}$point $via $op]
        if {[$via getTopLayer] eq $layer} { set layer [$via getBottomLayer] } else { set layer [$via getTopLayer] }
      } \
      $::odb::dbWireDecoder_RECT {
        lappend items [list rect $layer $type {*}$point {*}[$decoder getRect]]
      } \
      default { return {} }
  }
  return $items
}

# Ends of segments and vias on each point of each layer.
proc crowded_points {items} {
  set ends [dict create]
  foreach item $items {
    lassign $item kind layer type x y
    switch $kind {
      segment {
        dict incr ends [list $layer $x $y]
        dict incr ends [list $layer {*}[lrange $item 5 6]]
      }
      via {
        set via [lindex $item 5]
        dict incr ends [list [$via getTopLayer] $x $y]
        dict incr ends [list [$via getBottomLayer] $x $y]
      }
    }
  }
  return [dict keys [dict filter $ends script {point count} {expr {$count >= $::crowded_ends}}]]
}

# Joins the segment that ends at the point from below (or the left) with the
# one that starts there upward (or to the right).
proc join_through {items layer x y} {
  foreach axis {vertical horizontal} {
    set before {}
    set after {}
    for {set i 0} {$i < [llength $items]} {incr i} {
      lassign [lindex $items $i] kind on type x1 y1 x2 y2
      if {$kind ne "segment" || $on ne $layer} continue
      if {$axis eq "vertical" && !($x1 == $x && $x2 == $x)} continue
      if {$axis eq "horizontal" && !($y1 == $y && $y2 == $y)} continue
      set low [expr {$axis eq "vertical" ? min($y1, $y2) : min($x1, $x2)}]
      set high [expr {$axis eq "vertical" ? max($y1, $y2) : max($x1, $x2)}]
      set here [expr {$axis eq "vertical" ? $y : $x}]
      if {$low == $high} continue
      if {$high == $here} { lappend before $i $low $type }
      if {$low == $here} { lappend after $i $high $type }
    }
    if {[llength $before] != 3 || [llength $after] != 3} continue
    lassign $before first low first_type
    lassign $after second high second_type
    if {$first_type ne $second_type} continue
    if {$axis eq "vertical"} {
      set joined [list segment $layer $first_type $x $low $x $high]
    } else {
      set joined [list segment $layer $first_type $low $y $high $y]
    }
    set items [lreplace $items $first $first $joined]
    set items [lreplace $items $second $second]
  }
  return $items
}

proc write_items {net items} {
  odb::dbWire_destroy [$net getWire]
  set encoder $::encoder
  $encoder begin [odb::dbWire_create $net]
  foreach item $items {
    lassign $item kind layer type x y
    $encoder newPath $layer $type
    $encoder addPoint $x $y
    switch $kind {
      segment { $encoder addPoint {*}[lrange $item 5 6] }
      via {
        lassign [lrange $item 5 6] via op
        if {$op == $::odb::dbWireDecoder_TECH_VIA} { $encoder addTechVia $via } else { $encoder addVia $via }
      }
      rect { $encoder addRect {*}[lrange $item 5 8] }
    }
  }
  $encoder end
}

set joined_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  set items [wire_items [$net getWire]]
  set points [crowded_points $items]
  if {$points eq {}} continue
  foreach point $points {
    set items [join_through $items {*}$point]
  }
  write_items $net $items
  set places [lmap point $points { lassign $point layer x y; format "%s (%d %d)" [$layer getName] $x $y }]
  puts "join_wires: [$net getName] at [join $places {, }], [llength [crowded_points $items]] crowded points left"
  incr joined_nets
}
puts "join_wires: $joined_nets nets written again"
