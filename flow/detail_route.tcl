# DETAILED ROUTE
# The stock step stops with an error where wires are left open, and routes
# again after every antenna repair. Here the router cures antennas itself,
# and it can be stopped by creating the file ROUTE_STOP, after which the
# database is written with the violations that are left, for a known list
# of open items at sign-off.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -droute_stop_file $::env(ROUTE_STOP) -verbose 1

check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
