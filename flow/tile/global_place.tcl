# Beam tile global placement, timing driven

source $::env(FLOW_DIR)/common.tcl
load_checkpoint 3_grid

global_placement -timing_driven -density $::env(PLACE_DENSITY)
estimate_parasitics -placement

save_checkpoint 4_global_place
write_verilog $results/4_global_place.v
