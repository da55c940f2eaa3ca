# Beam tile fill cells and metal fill, and the final database, DEF and netlist

source $::env(FLOW_DIR)/common.tcl
set clock_tree_built 1
load_checkpoint 10_detail_route

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

source $::env(FLOW_DIR)/metal_fill.tcl

save_checkpoint final
write_verilog -remove_cells $::env(FILL_CELLS) $results/final.v
