# CORE CLOCK TRUNK AND H-TREE
# clk_core enters at the lower-left pad. A trunk of strong buffers runs up the
# periphery band to the ring's lower-left opening, through it, and on to the
# middle of the core, where an H-tree reaches the centres of the core's four
# quarters. Every load of the pad's net moves to its nearest quarter tap. The
# trunk and H-tree are kept from the tree builder, which grows one balanced
# tree below the taps, through the clock gates, and the trees of clk_link and
# spi_sck from their pads. The SRAM clock pins and the clock muxes' clk_core
# inputs come off their nets here and are hung back by cts_repair.tcl once
# the tree stands.
# The flow sources this file inside a procedure, so shared names carry '::'.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set trunk_master [$db findMaster sg13g2_buf_16]
set tap_master [$db findMaster sg13g2_buf_16]
set trunk_step [expr {$::env(CLOCK_TRUNK_STEP) * $dbu}]

proc pad_pin_net {port pin} {
  set bterm [[ord::get_db_block] findBTerm $port]
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match PAD* [[$inst getMaster] getType]]} {
      return [list $inst [[$inst findITerm $pin] getNet]]
    }
  }
  utl::error FLW 1001 "cts: port $port reaches no pad"
}

proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  return $loads
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return NULL
}

# SRAM ROWS
# The buffer SRAMs are split by side; the ring's inside and its lower-left
# opening follow from their edges.
set ::macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} { lappend ::macros $inst }
}
set core_cx [expr {([$core xMin] + [$core xMax]) / 2}]
set core_cy [expr {([$core yMin] + [$core yMax]) / 2}]
set west {}; set east {}; set south {}; set north {}
foreach inst $::macros {
  if {![string match *_2P_* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  set cx [expr {([$box xMin] + [$box xMax]) / 2}]
  set cy [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$inst getOrient] in {R90 R270 MXR90 MYR90}} {
    if {$cx < $core_cx} { lappend west $box } else { lappend east $box }
  } else {
    if {$cy < $core_cy} { lappend south $box } else { lappend north $box }
  }
}
if {[llength $west] != 2 || [llength $east] != 2 || [llength $south] != 2 || [llength $north] != 2} {
  utl::error FLW 1002 "cts: expected two buffer SRAMs on each side of the ring"
}
set ring_x0 [tcl::mathfunc::max {*}[lmap box $west { $box xMax }]]
set ring_y0 [tcl::mathfunc::max {*}[lmap box $south { $box yMax }]]
set west_x0 [tcl::mathfunc::min {*}[lmap box $west { $box xMin }]]
set west_y0 [tcl::mathfunc::min {*}[lmap box $west { $box yMin }]]
set opening_y [expr {($ring_y0 + $west_y0) / 2}]
puts [format "cts: lower-left opening at x %.1f to %.1f um, y %.1f to %.1f um" \
  [expr {$west_x0 / double($dbu)}] [expr {$ring_x0 / double($dbu)}] \
  [expr {$ring_y0 / double($dbu)}] [expr {$west_y0 / double($dbu)}]]

# A cell that would land on an SRAM or its halo moves to the nearest free edge.
set ::halo [expr {round($::env(MACRO_HALO) * $dbu)}]
proc clear_of_macros {x y} {
  set halo $::halo
  foreach inst $::macros {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo}]; set x1 [expr {[$box xMax] + $halo}]
    set y0 [expr {[$box yMin] - $halo}]; set y1 [expr {[$box yMax] + $halo}]
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
                      [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
      lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
    }
  }
  return [list $x $y]
}

proc add_buffer {name master x y input} {
  set block [ord::get_db_block]
  lassign [clear_of_macros $x $y] x y
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block "${name}_clk"]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  lappend ::trunk_cells $inst
  return $output
}

set ::trunk_cells {}

# TRUNK
# Way points: the pad's core edge, up the band to the opening's height,
# east through the opening into the ring, then to the middle of the core.
lassign [pad_pin_net clk_core p2c] pad root
set pad_box [$pad getBBox]
set start_x [expr {([$pad_box xMin] + [$pad_box xMax]) / 2}]
set start_y [expr {[$core yMin] + 2 * $::halo}]
set points [list $start_x $start_y $start_x $opening_y [expr {$ring_x0 + 2 * $::halo}] $opening_y \
                 $core_cx $opening_y $core_cx $core_cy]

set loads [input_loads $root]
set count 0
set net [add_buffer "clk_core_trunk_[incr count]" $trunk_master $start_x $start_y $root]

# Buffers stand at even steps along the whole way, corners included, so
# that a short leg costs no stage of its own.
set legs {}
set length 0
foreach {x0 y0} [lrange $points 0 end-2] {x1 y1} [lrange $points 2 end] {
  set leg [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  lappend legs [list $x0 $y0 $x1 $y1 $length $leg]
  set length [expr {$length + $leg}]
}
set steps [expr {max(1, int(ceil(double($length) / $trunk_step)))}]
for {set i 1} {$i <= $steps} {incr i} {
  set along [expr {double($length) * $i / $steps}]
  foreach leg $legs {
    lassign $leg x0 y0 x1 y1 offset leg_length
    if {$along <= $offset + $leg_length + 1} break
  }
  set fraction [expr {$leg_length > 0 ? min(1.0, ($along - $offset) / $leg_length) : 1.0}]
  set x [expr {$x0 + ($x1 - $x0) * $fraction}]
  set y [expr {$y0 + ($y1 - $y0) * $fraction}]
  set net [add_buffer "clk_core_trunk_[incr count]" $trunk_master $x $y $net]
}
puts "cts: clk_core trunk of $count buffers from [$pad getName]"

# H-TREE
# Quarter centres of the core, each reached through a buffer halfway, on the
# level of the core's middle.
set quarter_x [expr {[$core dx] / 4}]
set quarter_y [expr {[$core dy] / 4}]
set taps {}
foreach {sx sy} {-1 -1 1 -1 -1 1 1 1} {
  set qx [expr {$core_cx + $sx * $quarter_x}]
  set qy [expr {$core_cy + $sy * $quarter_y}]
  set index [expr {[llength $taps] / 3}]
  set half [add_buffer "clk_core_half$index" $tap_master $qx $core_cy $net]
  lassign [clear_of_macros $qx $qy] x y
  lappend taps [add_buffer "clk_core_quarter$index" $tap_master $qx $qy $half] $x $y
}

# Loads of the pad's net go to the nearest tap.
set moved 0
foreach iterm $loads {
  set inst [$iterm getInst]
  if {[string match clk_core_* [$inst getName]]} continue
  lassign [$inst getLocation] x y
  set best {}
  foreach {tap tx ty} $taps {
    set distance [expr {abs($tx - $x) + abs($ty - $y)}]
    if {$best eq "" || $distance < [lindex $best 1]} { set best [list $tap $distance] }
  }
  $iterm disconnect
  $iterm connect [lindex $best 0]
  incr moved
}
puts "cts: $moved loads of the pad's net moved to [expr {[llength $taps] / 3}] taps"

# CLOCK GATES
# Each clock gate of clk_core moves to the middle of the registers and SRAMs
# that it clocks. The way from the core's middle to a gate's registers then
# runs in the tree above the gate, which is balanced with all the others,
# rather than in the gate's own tree, which is not.
set moved_gates 0
foreach {tap tx ty} $taps {
  foreach load [input_loads $tap] {
    set gate [$load getInst]
    if {![string match *gcp* [[$gate getMaster] getName]]} continue
    set gated [output_net $gate]
    if {$gated eq "NULL"} continue
    set sum_x 0.0; set sum_y 0.0; set sinks 0
    foreach sink [input_loads $gated] {
      set box [[$sink getInst] getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr sinks
    }
    if {$sinks == 0} continue
    lassign [clear_of_macros [expr {round($sum_x / $sinks)}] [expr {round($sum_y / $sinks)}]] x y
    $gate setLocation [expr {int($x)}] [expr {int($y)}]
    $gate setPlacementStatus PLACED
    incr moved_gates
  }
}
puts "cts: $moved_gates clock gates moved to the middle of their registers"

# SRAM CLOCK PINS
# Taken off their gated nets before the tree is built; cts_repair.tcl hangs
# each SRAM on a chain of its own right under its clock gate.
set ::sram_clock_pins {}
foreach inst $::macros {
  foreach iterm [$inst getITerms] {
    if {![string match *CLK [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set driver [$net getFirstOutput]
    lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$driver getInst]]
    $iterm disconnect
  }
}
set file [open $::env(RESULTS_DIR)/sram_clock_pins.txt w]
foreach entry $::sram_clock_pins {
  lassign $entry inst pin driver
  puts $file "$inst $pin [$driver getName]"
}
close $file
puts "cts: [llength $::sram_clock_pins] SRAM clock pins set aside"

# CLOCK MUXES
# The link and SPI clock muxes pass clk_core only in scan shift. Each moves
# beside its nearest trunk buffer, whose output will feed its clk_core input
# from cts_repair.tcl once the tree stands. Until then that input is left
# open, so that the tree builder does not balance every core register
# against the link and SPI trees behind the muxes (it held all of clk_core
# 0.5 ns later), and the trunk gives these trees a start early enough to
# meet the core registers in shift. No mux joins ahead of the trunk buffer
# CLOCK_MUX_FIRST_STAGE: the SPI slave's small tree clocked its port
# registers 1.51 ns before the mean of the shift clock's port registers on
# the first trunk buffer, against 1.5 ns allowed, and 1.69 ns before it on
# the second, where the tree builder had cloned the SPI mux and the clone's
# subtree held the spi_mosi registers alone.
set file [open $::env(RESULTS_DIR)/clock_mux_pins.txt w]
set muxes 0
foreach {tap tx ty} $taps {
  foreach load [input_loads $tap] {
    set inst [$load getInst]
    if {![string match *mux2* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    set best {}
    foreach buffer $::trunk_cells {
      if {![regexp {^clk_core_trunk_([0-9]+)$} [$buffer getName] -> stage]} continue
      if {$stage < $::env(CLOCK_MUX_FIRST_STAGE)} continue
      lassign [$buffer getLocation] bx by
      set distance [expr {abs($bx - $x) + abs($by - $y)}]
      if {$best eq "" || $distance < [lindex $best 1]} { set best [list $buffer $distance] }
    }
    set buffer [lindex $best 0]
    lassign [$buffer getLocation] bx by
    lassign [clear_of_macros $bx [expr {$by + 10 * $dbu}]] x y
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    puts $file "[$inst getName] [[$load getMTerm] getName] [[output_net $buffer] getName]"
    $load disconnect
    incr muxes
  }
}
close $file
puts "cts: $muxes clock muxes moved beside the trunk, clk_core inputs set aside"

# TREE BUILDER
# The trunk and H-tree stay as placed: their cells and the nets between
# them are kept from the tree builder, which grows its tree from the taps.
foreach inst $::trunk_cells {
  $inst setDoNotTouch 1
  [[$inst findITerm A] getNet] setDoNotTouch 1
}

set ::env(CTS_ARGS) [list -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -max_skew $::env(CTS_MAX_SKEW) -max_slew $::env(CTS_MAX_SLEW) -buf_list $::env(CTS_BUF_LIST)]
