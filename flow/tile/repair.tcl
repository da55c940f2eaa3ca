# Beam tile repair of design rules and timing on the placement

source $::env(FLOW_DIR)/common.tcl
load_checkpoint 6_detail_place

estimate_parasitics -placement

# ports
# Every switching port gets its own buffer. scan_en is under case analysis,
# which buffer_ports passes over, so its buffer is put in by hand; the
# design-rule repair then builds its tree to every flop and clock gate.
buffer_ports -inputs -outputs
insert_buffer -net $::env(SCAN_ENABLE) -buffer_cell $::env(PORT_BUFFER) \
  -buffer_name scan_enable_buffer -net_name scan_enable_tree

repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

detailed_placement
optimize_mirroring
check_placement -verbose

save_checkpoint 7_repair
write_verilog $results/7_repair.v
