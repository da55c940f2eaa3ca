# Beam tile detailed placement

source $::env(FLOW_DIR)/common.tcl
load_checkpoint 5_stitch

detailed_placement
optimize_mirroring
check_placement -verbose

save_checkpoint 6_detail_place
