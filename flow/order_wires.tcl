# WIRE ORDER AT CROWDED POINTS
# The router writes every wire segment and via as a path of its own. Where
# five of them end at one point of a layer (a cross of four segments and a
# via, or three segments and two vias), the extraction that reads the DEF
# joins only some of them, so part of the net is left without parasitics,
# depending on the order of the paths. Joining the straight run through
# such a point was not enough: a run then passes through a junction that the
# extraction does not see. Each net with such a point is written again as
# chains of segments and vias from its driver's pin, so that a chain passes
# through each junction and only its other branches start there. The metal
# stays as it was; each path of the new wire ends where a branch meets it.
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

proc node_key {layer x y} { return [list [$layer getName] $x $y] }

# Segments split where another item ends inside them, so that every
# junction is a point of the chains.
proc split_segments {items} {
  set ends [dict create]
  foreach item $items {
    lassign $item kind layer type x y
    switch $kind {
      segment {
        dict set ends [list [$layer getName] $x $y] 1
        dict set ends [list [$layer getName] {*}[lrange $item 5 6]] 1
      }
      via {
        set via [lindex $item 5]
        dict set ends [list [[$via getTopLayer] getName] $x $y] 1
        dict set ends [list [[$via getBottomLayer] getName] $x $y] 1
      }
    }
  }
  set out {}
  foreach item $items {
    lassign $item kind layer type x1 y1 x2 y2
    if {$kind ne "segment"} { lappend out $item; continue }
    set name [$layer getName]
    set cuts {}
    dict for {point _} $ends {
      lassign $point on px py
      if {$on ne $name} continue
      if {$x1 == $x2 && $px == $x1 && $py > min($y1,$y2) && $py < max($y1,$y2)} { lappend cuts $py }
      if {$y1 == $y2 && $py == $y1 && $px > min($x1,$x2) && $px < max($x1,$x2)} { lappend cuts $px }
    }
    if {$cuts eq {}} { lappend out $item; continue }
    if {$x1 == $x2} {
      set stops [lsort -integer -unique [list {*}$cuts $y1 $y2]]
      for {set i 0} {$i < [llength $stops] - 1} {incr i} {
        lappend out [list segment $layer $type $x1 [lindex $stops $i] $x1 [lindex $stops [expr {$i + 1}]]]
      }
    } else {
      set stops [lsort -integer -unique [list {*}$cuts $x1 $x2]]
      for {set i 0} {$i < [llength $stops] - 1} {incr i} {
        lappend out [list segment $layer $type [lindex $stops $i] $y1 [lindex $stops [expr {$i + 1}]] $y1]
      }
    }
  }
  return $out
}

# Items written again as chains from the driver's pin (or from an end of the
# wire where no pin of the driver is met on Metal1). Returns the most path
# ends that meet at one point of a layer.
proc tree_write {net items} {
  set items [split_segments $items]
  set adj [dict create]
  set layers [dict create]
  set rest {}
  for {set i 0} {$i < [llength $items]} {incr i} {
    lassign [lindex $items $i] kind layer type x y
    switch $kind {
      segment {
        set a [node_key $layer $x $y]
        set b [node_key $layer {*}[lrange [lindex $items $i] 5 6]]
        dict set layers [lindex $a 0] $layer
      }
      via {
        set via [lindex $items $i 5]
        set a [node_key $layer $x $y]
        if {[$via getTopLayer] eq $layer} { set other [$via getBottomLayer] } else { set other [$via getTopLayer] }
        set b [node_key $other $x $y]
        dict set layers [lindex $a 0] $layer
        dict set layers [lindex $b 0] $other
      }
      default { lappend rest $i; continue }
    }
    dict lappend adj $a [list $i $b]
    dict lappend adj $b [list $i $a]
  }
  # start at the driver's pin, else at an end of degree one
  set start {}
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set box [$driver getBBox]
    dict for {node edges} $adj {
      lassign $node name x y
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax] && $name eq "Metal1"} { set start $node; break }
    }
  }
  if {$start eq {}} {
    dict for {node edges} $adj { if {[llength $edges] == 1} { set start $node; break } }
  }
  if {$start eq {}} { set start [lindex [dict keys $adj] 0] }
  set used [dict create]
  set paths {}
  set stack [list $start]
  set seen [dict create $start 1]
  while {[llength $stack]} {
    set node [lindex $stack end]
    set edge {}
    foreach e [dict get $adj $node] { if {![dict exists $used [lindex $e 0]]} { set edge $e; break } }
    if {$edge eq {}} { set stack [lrange $stack 0 end-1]; continue }
    # a chain from this node
    set path [list $node]
    set cur $node
    set type [lindex $items [lindex $edge 0] 2]
    while {$edge ne {}} {
      lassign $edge i next
      if {[lindex $items $i 2] ne $type} break
      dict set used $i 1
      lappend path [list $i $next]
      set cur $next
      if {![dict exists $seen $cur]} { dict set seen $cur 1; lappend stack $cur }
      set edge {}
      foreach e [dict get $adj $cur] { if {![dict exists $used [lindex $e 0]]} { set edge $e; break } }
    }
    lappend paths [list $type $path]
  }
  if {[dict size $used] + [llength $rest] != [llength $items]} { error "tree_write: [$net getName] lost items" }
  odb::dbWire_destroy [$net getWire]
  set encoder $::encoder
  $encoder begin [odb::dbWire_create $net]
  set path_ends [dict create]
  foreach p $paths {
    lassign $p type path
    lassign [lindex $path 0] name x y
    dict incr path_ends [lindex $path 0]
    dict incr path_ends [lindex $path end 1]
    $encoder newPath [dict get $layers $name] $type
    $encoder addPoint $x $y
    foreach step [lrange $path 1 end] {
      lassign $step i next
      set item [lindex $items $i]
      if {[lindex $item 0] eq "segment"} {
        $encoder addPoint {*}[lrange $next 1 2]
      } else {
        lassign [lrange $item 5 6] via op
        if {$op == $::odb::dbWireDecoder_TECH_VIA} { $encoder addTechVia $via } else { $encoder addVia $via }
      }
    }
  }
  foreach i $rest {
    set item [lindex $items $i]
    lassign $item kind layer type x y
    $encoder newPath $layer $type
    $encoder addPoint $x $y
    $encoder addRect {*}[lrange $item 5 8]
    dict incr path_ends [node_key $layer $x $y]
  }
  $encoder end
  return [tcl::mathfunc::max 0 {*}[dict values $path_ends]]
}

set ordered_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  set items [wire_items [$net getWire]]
  set points [crowded_points $items]
  if {$points eq {}} continue
  set ends [tree_write $net $items]
  set places [lmap point $points { lassign $point layer x y; format "%s (%d %d)" [$layer getName] $x $y }]
  puts "order_wires: [$net getName] at [join $places {, }], at most $ends path ends at a point now"
  if {$ends >= $crowded_ends} { error "order_wires: [$net getName] still has $ends path ends at one point" }
  incr ordered_nets
}
puts "order_wires: $ordered_nets nets written again"
