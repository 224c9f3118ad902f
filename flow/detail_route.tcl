# DETAILED ROUTE
# The stock step stops with an error where wires are left open, and routes
# again after every antenna repair. Here the router cures antennas itself,
# and it can be stopped by creating the file ROUTE_STOP, after which the
# database is written with the violations that are left, for a known list
# of open items at sign-off.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

# DECAP
source $::env(FLOW_DIR)/decap.tcl
check_placement -verbose

detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -droute_stop_file $::env(ROUTE_STOP) -verbose 1

# A route that stops with violations left starts again from its own wires
# with other random choices, twice at most. On one netlist 62 shorts on
# Metal5 over a table SRAM, among the via stacks of its grid, were left so.
for {set seed 1} {$seed <= 2 && [detailed_route_num_drvs] > 0 && ![file exists $::env(ROUTE_STOP)]} {incr seed} {
  puts "detail_route: [detailed_route_num_drvs] violations left, routing again with seed $seed"
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -droute_stop_file $::env(ROUTE_STOP) \
    -or_seed $seed -verbose 1
}

check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
