# SRAM CLOCKS
# Each SRAM hangs on a chain of buffers of its own, fed straight from its
# clock gate's output ahead of the tree below that gate. The SRAM then
# clocks a few tree levels before the flops of its group, which gives
# the read path (6.6 ns from the clock at the slow corner) that much more
# room; the address and write side had over 4 ns to spare at placement.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set sram_buffer [$db findMaster sg13g2_buf_8]

set file [open $::env(RESULTS_DIR)/sram_clock_pins.txt]
set pins {}
foreach line [split [string trim [read $file]] "\n"] {
  lassign $line inst pin driver
  dict lappend pins $inst [list $pin $driver]
}
close $file

set hung 0
dict for {name entries} $pins {
  set inst [$block findInst $name]
  set gate [$block findInst [lindex $entries 0 1]]
  set gate_net NULL
  foreach iterm [$gate getITerms] {
    if {[$iterm isOutputSignal]} { set gate_net [$iterm getNet] }
  }
  if {$gate_net eq "NULL"} {
    utl::error FLW 1010 "cts_repair: the clock gate of $name drives no net"
  }

  # A chain of buffers from beside the gate to beside the SRAM's first
  # clock pin, one every CLOCK_SRAM_STEP um at most, so that the gate's weak
  # output sees one short wire and the long way keeps sharp edges. The new
  # names hold no brackets: the SRAM's flat name carries them unescaped, and
  # written out in a netlist or SPEF they read as a bus index.
  lassign [$gate getLocation] gate_x gate_y
  set pin_box [[$inst findITerm [lindex $entries 0 0]] getBBox]
  set box [$inst getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set margin [expr {round(($::env(MACRO_HALO) + 2) * $dbu)}]
  set gaps [list [expr {$x - [$box xMin]}] [list [expr {[$box xMin] - $margin}] $y] \
                 [expr {[$box xMax] - $x}] [list [expr {[$box xMax] + $margin}] $y] \
                 [expr {$y - [$box yMin]}] [list $x [expr {[$box yMin] - $margin}]] \
                 [expr {[$box yMax] - $y}] [list $x [expr {[$box yMax] + $margin}]]]
  lassign [lindex [lsort -integer -stride 2 -index 0 $gaps] 1] pin_x pin_y
  set length [expr {abs($pin_x - $gate_x) + abs($pin_y - $gate_y)}]
  set steps [expr {1 + int(ceil(double($length) / ($::env(CLOCK_SRAM_STEP) * $dbu)))}]

  set net $gate_net
  for {set i 0} {$i < $steps} {incr i} {
    set fraction [expr {$steps > 1 ? double($i) / ($steps - 1) : 1.0}]
    set buffer [odb::dbInst_create $block $sram_buffer "sram_clock_${hung}_buf$i"]
    $buffer setLocation [expr {round($gate_x + ($pin_x - $gate_x) * $fraction)}] \
                        [expr {round($gate_y + ($pin_y - $gate_y) * $fraction)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "sram_clock_${hung}_net$i"]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
  }
  foreach entry $entries {
    [$inst findITerm [lindex $entry 0]] connect $net
  }
  incr hung

  set fanout 0
  foreach iterm [$gate_net getITerms] {
    if {[$iterm isInputSignal]} { incr fanout }
  }
  if {$fanout > 8} {
    utl::warn FLW 1011 "cts_repair: [$gate getName] now drives $fanout loads"
  }
}
puts "cts_repair: $hung SRAMs hung on their clock gates"

# CLOCK MUXES
# Each clock mux's clk_core input joins the trunk net beside it, which is
# opened for that and kept from repair again.
set file [open $::env(RESULTS_DIR)/clock_mux_pins.txt]
set joined 0
foreach line [split [string trim [read $file]] "\n"] {
  lassign $line name pin net_name
  set net [$block findNet $net_name]
  $net setDoNotTouch 0
  [[$block findInst $name] findITerm $pin] connect $net
  # The tree builder clones a mux as it clones clock gates, and a clone
  # lacks the input set aside as well: its registers had no clock in shift.
  set clone_pattern "clone_*_[string map {. _} $name]"
  foreach inst [$block getInsts] {
    if {![string match $clone_pattern [$inst getName]]} continue
    [$inst findITerm $pin] connect $net
    puts "cts_repair: clone [$inst getName] joined to the trunk like $name"
    incr joined
  }
  $net setDoNotTouch 1
  incr joined
}
close $file
puts "cts_repair: $joined clock mux inputs joined to the trunk"
detailed_placement

# BALANCE
# The tree builder leaves some registers near the taps well ahead of the
# rest. Each round puts one buffer ahead of the clock pins, net by net, of
# every clk_core register that comes more than CLOCK_EARLY_WINDOW before the
# latest two percent; SRAMs and clock gates are left as they are. The few
# late ones are not chased, so that the whole tree never moves later.
proc clock_arrivals {} {
  set arrivals {}
  foreach pin [all_registers -rise_clock clk_core -edge_triggered -clock_pins] {
    set master [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name]
    if {[string match *gcp* $master] || [string match RM_IHPSG13_* $master]} continue
    if {"clk_core" ni [lmap clock [get_property $pin clocks] { get_name $clock }]} continue
    lappend arrivals [list $pin [get_property $pin arrival_max_rise]]
  }
  return $arrivals
}

estimate_parasitics -placement
for {set round 1} {$round <= $::env(CLOCK_BALANCE_ROUNDS)} {incr round} {
  set arrivals [clock_arrivals]
  set sorted [lsort -real [lmap entry $arrivals { lindex $entry 1 }]]
  set latest [lindex $sorted [expr {int(0.98 * ([llength $sorted] - 1))}]]
  set floor [expr {$latest - $::env(CLOCK_EARLY_WINDOW)}]
  set early [dict create]
  foreach entry $arrivals {
    lassign $entry pin arrival
    if {$arrival < $floor} {
      dict lappend early [get_full_name [get_nets -of_objects $pin]] $pin
    }
  }
  puts [format "cts_repair: balance round %d, 98th percentile %.3f ns, %d registers on %d nets before %.3f ns" \
    $round $latest [tcl::mathop::+ 0 {*}[lmap {net pins} $early { llength $pins }]] [dict size $early] $floor]
  if {[dict size $early] == 0} break
  set index 0
  dict for {net pins} $early {
    insert_buffer -buffer_cell $::env(CLOCK_DELAY_CELL) -load_pins $pins \
      -buffer_name "clk_core_delay${round}_[incr index]" -net_name "clk_core_delay${round}_[incr index]"
  }
  estimate_parasitics -placement
}
detailed_placement

# LATE BRANCHES
# Registers that the balanced tree still clocks after CLOCK_LATE_LIMIT get
# every tree buffer and inverter on their way up, through clock gates, to the
# quarter tap raised to the strongest drive of its kind. The limit lies below
# the insertion target to leave room for the routed wires, and it is read
# like the target, without the SDC's late derate, which the SDC sets again
# below.
set stronger [dict create]
foreach size {1 2 4 8} {
  dict set stronger sg13g2_buf_$size sg13g2_buf_16
  dict set stronger sg13g2_inv_$size sg13g2_inv_16
}
unset_timing_derate
estimate_parasitics -placement
set late 0
set raised [dict create]
foreach entry [clock_arrivals] {
  lassign $entry pin arrival
  if {$arrival <= $::env(CLOCK_LATE_LIMIT)} continue
  incr late
  set net [get_nets -of_objects $pin]
  while {$net ne ""} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq ""} break
    set cell [get_cells -of_objects $driver]
    set name [get_full_name $cell]
    if {[string match clk_core_* $name]} break
    set master [get_property [get_lib_cells -of_objects $cell] name]
    if {[string match *gcp* $master]} {
      set input CLK
    } elseif {[regexp {^sg13g2_(buf|inv)_[0-9]+$} $master]} {
      set input A
    } else {
      break
    }
    if {[dict exists $stronger $master] && ![dict exists $raised $name]} {
      replace_cell $cell [dict get $stronger $master]
      dict set raised $name 1
    }
    set net [get_nets -of_objects [get_pins $name/$input]]
  }
}
puts [format "cts_repair: %d registers after %.2f ns, %d tree cells raised to the strongest drive" \
  $late $::env(CLOCK_LATE_LIMIT) [dict size $raised]]
detailed_placement

# TIMING REPAIR
# The constraints are read again now that the tree is built and the clocks
# are propagated.
set ::clock_tree_built 1
source $::env(LAMONI_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_tns
report_wns
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
