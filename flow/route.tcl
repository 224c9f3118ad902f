# ANTENNAS
# A second round after the flow's own, keeping 30% below every ratio, since
# the detailed routes come out longer than their guides.
repair_antennas sg13g2_antennanp -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log

# CLOCK TRUNK RULE
# The clk_core trunk and H-tree, from the pad's output net through the trunk,
# half and quarter buffers of flow/cts.tcl, run at twice the width and twice
# the spacing on Metal3 to Metal5, which carry their long runs. Metal1 and
# Metal2 keep the default rule, to leave pin access at the buffers as it is.
# On the quarter nets the rule takes the place of the tree builder's own.
# It is set after global routing: set before it, the global router kept every
# upper-layer wire of the die on its track, and detailed routing took eight
# times as long.
create_ndr -name clock_trunk \
  -width {Metal1:Metal2 *1 Metal3:Metal5 *2 TopMetal1:TopMetal2 *1} \
  -spacing {Metal1:Metal2 *1 Metal3:Metal5 *2 TopMetal1:TopMetal2 *1}

set block [ord::get_db_block]
set trunk_pattern {^clk_core_(trunk_[0-9]+|half[0-9]+|quarter[0-9]+)$}
set pad_net NULL
foreach iterm [[[$block findBTerm clk_core] getNet] getITerms] {
  set pad_output [[$iterm getInst] findITerm p2c]
  if {$pad_output ne "NULL"} { set pad_net [$pad_output getNet] }
}
if {$pad_net eq "NULL"} {
  utl::error FLW 1030 "route: the clk_core pad drives no net"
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

# Every trunk cell must lie on the way from the pad.
set trunk_cells [llength [lsearch -all -regexp [lmap inst [$block getInsts] { $inst getName }] $trunk_pattern]]
if {$trunk_cells == 0 || $trunk_cells != [llength $trunk_nets] - 1} {
  utl::error FLW 1031 "route: $trunk_cells trunk cells, but [expr {[llength $trunk_nets] - 1}] reached from the clk_core pad"
}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
puts "route: rule clock_trunk on [llength $trunk_nets] nets: [lmap net $trunk_nets { $net getName }]"
