# Beam tile global route, timing on the routes, and antenna repair

source $::env(FLOW_DIR)/common.tcl
set clock_tree_built 1
load_checkpoint 8_clock_tree

# An overflow stops the stage: detailed routing starts only from a global
# route that fits.
global_route -verbose -congestion_report_file $reports/9_global_route_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# timing on the routes
# Cells that the repairs add or move are routed again at the end of the
# incremental session.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
global_route -end_incremental

# antennas
# Diodes go in by the global routes, with a margin on the ratios for the
# detailed wires, which run longer.
repair_antennas $::env(ANTENNA_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
global_connect
check_placement -verbose
check_antennas

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

save_checkpoint 9_global_route
