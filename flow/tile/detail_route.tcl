# Beam tile detailed route

source $::env(FLOW_DIR)/common.tcl
set clock_tree_built 1
load_checkpoint 9_global_route

detailed_route -output_drc $reports/10_detail_route_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
set antennas [check_antennas]
set faults [wiring_faults]
puts "router violations: $violations, antenna violations: $antennas, wiring faults: $faults"

# timing on extracted wires
set_extraction_rules_file $::env(RCX_RULES)
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

save_checkpoint 10_detail_route
