# Beam tile detailed placement

source $::env(FLOW_DIR)/common.tcl
load_checkpoint 4_global_place

detailed_placement
optimize_mirroring
check_placement -verbose

save_checkpoint 5_detail_place
