# CLOCK TRUNK WIRES
# Reads one routed layout at one corner and prints a line for each net of the
# clk_core trunk and H-tree, from the pad's output net down to the quarter
# taps: its routing rule, its wire by layer and drawn width as read from the
# database, its least gap to other wires, the input pin capacitance that it
# drives and the transition at its driver. The wires are extracted into
# LAMONI_SPEF_DIR with capacitance scaled by LAMONI_RC_FACTOR, and
# scripts/trunk_currents.py reads that SPEF with these lines.
foreach lib $::env(LAMONI_LIBS) {
  read_liberty $lib
}
read_db $::env(LAMONI_ODB)
set ::clock_tree_built 1
read_sdc $::env(LAMONI_MODE_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/extract_corners.tcl
extract_corners $::env(LAMONI_SPEF_DIR) [list "" $::env(LAMONI_RC_FACTOR)]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# TRUNK NETS
set trunk_pattern {^clk_core_(trunk_[0-9]+|half[0-9]+|quarter[0-9]+)$}
set pad_net NULL
foreach iterm [[[$block findBTerm clk_core] getNet] getITerms] {
  set pad_output [[$iterm getInst] findITerm p2c]
  if {$pad_output ne "NULL"} { set pad_net [$pad_output getNet] }
}
if {$pad_net eq "NULL"} {
  error "clock_trunk: the clk_core pad drives no net"
}
set trunk_nets [list $pad_net]
set queue [list $pad_net]
while {[llength $queue] > 0} {
  set queue [lassign $queue net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![regexp $trunk_pattern [[$iterm getInst] getName]]} continue
    set output [[[$iterm getInst] findITerm X] getNet]
    lappend trunk_nets $output
    lappend queue $output
  }
}
if {[llength $trunk_nets] < 2} {
  error "clock_trunk: no trunk buffer on the clk_core pad's net"
}

# WIRES
# Each straight wire segment counts by its layer and its drawn width, the
# shorter side of its shape; vias and patches are left out.
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set upper_layers {Metal3 Metal4 Metal5}
set segments [dict create]
set lengths [dict create]
set trunk_names [dict create]
foreach net $trunk_nets {
  set name [$net getName]
  dict set trunk_names $name 1
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "clock_trunk: $name has no routed wire"
  }
  dict set lengths $name [dict create]
  dict set segments $name {}
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia] || [$shapes isPatch]} continue
    set layer [[$shape getTechLayer] getName]
    set width [expr {min([$shape getDX], [$shape getDY])}]
    dict update lengths $name net_lengths {
      dict incr net_lengths "$layer:[format %.3f [expr {$width / double($dbu)}]]" [expr {max([$shape getDX], [$shape getDY])}]
    }
    if {$layer in $upper_layers} {
      dict lappend segments $name [list $layer $width [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
}

# SPACING
# The least gap on Metal3 to Metal5 between each trunk net's wire and the
# wire of any other signal net, for its wide segments and for all of them.
# Only nets whose wire comes within a micron of a trunk net are looked at.
set reach $dbu
set boxes [dict create]
dict for {name net_segments} $segments {
  set box {}
  foreach segment $net_segments {
    lassign $segment layer width x0 y0 x1 y1
    if {$box eq ""} { set box [list $x0 $y0 $x1 $y1] }
    lassign $box bx0 by0 bx1 by1
    set box [list [expr {min($bx0, $x0)}] [expr {min($by0, $y0)}] [expr {max($bx1, $x1)}] [expr {max($by1, $y1)}]]
  }
  lassign $box bx0 by0 bx1 by1
  dict set boxes $name [list [expr {$bx0 - $reach}] [expr {$by0 - $reach}] [expr {$bx1 + $reach}] [expr {$by1 + $reach}]]
}
set gaps [dict create]
foreach net [$block getNets] {
  if {[dict exists $trunk_names [$net getName]] || [$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set wire_box [$wire getBBox]
  set near {}
  dict for {name box} $boxes {
    lassign $box bx0 by0 bx1 by1
    if {[$wire_box xMin] <= $bx1 && [$wire_box xMax] >= $bx0 && [$wire_box yMin] <= $by1 && [$wire_box yMax] >= $by0} {
      lappend near $name
    }
  }
  if {$near eq ""} continue
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} continue
    set layer [[$shape getTechLayer] getName]
    if {$layer ni $upper_layers} continue
    set ox0 [$shape xMin]; set oy0 [$shape yMin]; set ox1 [$shape xMax]; set oy1 [$shape yMax]
    foreach name $near {
      foreach segment [dict get $segments $name] {
        lassign $segment segment_layer width x0 y0 x1 y1
        if {$segment_layer ne $layer} continue
        set dx [expr {max(0, max($ox0 - $x1, $x0 - $ox1))}]
        set dy [expr {max(0, max($oy0 - $y1, $y0 - $oy1))}]
        if {$dx > $reach || $dy > $reach} continue
        set gap [expr {hypot($dx, $dy) / double($dbu)}]
        set class [expr {$width > 0.3 * $dbu ? "wide" : "all"}]
        foreach key [lsort -unique [list all $class]] {
          if {![dict exists $gaps $name $key] || $gap < [dict get $gaps $name $key]} {
            dict set gaps $name $key $gap
          }
        }
      }
    }
  }
}

# EDGES
foreach net $trunk_nets {
  set name [$net getName]
  set layers {}
  dict for {key length} [dict get $lengths $name] {
    lappend layers [format "%s:%.1f" $key [expr {$length / double($dbu)}]]
  }
  set spacing {}
  foreach key {wide all} {
    lappend spacing [expr {[dict exists $gaps $name $key] ? [format %.3f [dict get $gaps $name $key]] : "-"}]
  }

  set rule [$net getNonDefaultRule]
  set rule [expr {$rule eq "NULL" ? "default" : [$rule getName]}]
  set driver ""
  set pin_cap 0.0
  foreach pin [get_pins -of_objects [get_nets $name]] {
    if {[get_property $pin direction] eq "output"} {
      set driver $pin
    } else {
      set pin_cap [expr {$pin_cap + [get_property [get_property $pin liberty_port] capacitance]}]
    }
  }
  if {$driver eq ""} {
    error "clock_trunk: $name has no driver"
  }
  set rise [get_property $driver slew_max_rise]
  set fall [get_property $driver slew_max_fall]
  foreach value [list $rise $fall] {
    if {![string is double -strict $value]} {
      error "clock_trunk: no slew at [get_full_name $driver]"
    }
  }
  puts [format "trunk %s rule %s driver %s pins %.5f pF slew %.4f %.4f ns layers %s gaps %s um" \
    $name $rule [get_full_name $driver] $pin_cap $rise $fall [join [lsort $layers] ,] [join $spacing /]]
}
