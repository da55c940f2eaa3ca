# Top global placement, with the ports buffered and the tie cells at their pins

source $::env(FLOW_DIR)/common.tcl
load_checkpoint 3_pdn

# ports
# Every switching port gets its own buffer. scan_en and scan_mode are under
# case analysis, which buffer_ports passes over, so theirs are put in by
# hand; the design-rule repair then builds scan_en's tree. The scan inputs
# and outputs get theirs when the chains are stitched.
buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER)
foreach port {scan_en scan_mode} {
  insert_buffer -net $port -buffer_cell $::env(PORT_BUFFER) -buffer_name ${port}_buffer -net_name ${port}_tree
}

global_placement -timing_driven -density $::env(PLACE_DENSITY)

# tie-offs
# The SRAM wrappers tie about 220 pins of each SRAM. Each of these gets a
# tie cell of its own beside the pin, not a constant net across the strip.
repair_tie_fanout

save_checkpoint 4_1_global_place
