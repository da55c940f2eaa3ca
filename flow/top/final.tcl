# Top fill cells and metal fill, and the final database, DEF and netlist

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/top/setup.tcl
load_clocked_checkpoint 6_route

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

source $::env(FLOW_DIR)/metal_fill.tcl

save_checkpoint final
write_verilog -remove_cells $::env(FILL_CELLS) $results/final.v

# timing on extracted wires, as a record of the final database
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
stage_reports 7_final
