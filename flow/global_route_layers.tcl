# GLOBAL ROUTING LAYERS
# Capacity held back from global routing on each layer, which detailed
# routing then has for pin access and the detours around its own conflicts.
set_global_routing_layer_adjustment Metal2 0.05
set_global_routing_layer_adjustment Metal3 0.05
set_global_routing_layer_adjustment Metal4 0.05
set_global_routing_layer_adjustment Metal5 0.05

# CLOCK TRUNK RULE
# The clk_core trunk and H-tree, from the pad's output net through the trunk,
# half and quarter buffers of flow/cts.tcl, run at twice the width and twice
# the spacing on Metal3 to Metal5, which carry their long runs. Metal1 and
# Metal2 keep the default rule, to leave pin access at the buffers as it is.
# On the quarter nets the rule takes the place of the tree builder's own.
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
  utl::error FLW 1030 "global_route_layers: the clk_core pad drives no net"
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
  utl::error FLW 1031 "global_route_layers: $trunk_cells trunk cells, but [expr {[llength $trunk_nets] - 1}] reached from the clk_core pad"
}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
puts "global_route_layers: rule clock_trunk on [llength $trunk_nets] nets: [lmap net $trunk_nets { $net getName }]"
