# Top clock trees: clk balanced with the tiles' insertion delay, aclk brought to clk's latency at the handoff

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/top/setup.tcl
load_checkpoint 4_place

set block [ord::get_db_block]
estimate_parasitics -placement

# trees
# The tiles' views give their insertion delay, which the tree builder
# counts at each tile's clock pin. The tiles' port registers are balanced
# with the top's at the route stage.
clock_tree_synthesis -max_skew $::env(CLOCK_MAX_SKEW)
estimate_parasitics -placement

# aclk delay
# aclk's tree is far shallower than clk's, and buffers at its root make up
# the difference at the handoff registers.
balance_aclk_delay $::env(CLOCK_DELAY_CELL) placement
estimate_parasitics -placement
puts [format "aclk handoff gap %+.3f ns slow, %+.3f ns fast" {*}[aclk_gaps]]

# timing repair
# The constraints are read again with the trees built, so the port budgets
# count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports $::env(SCAN_ENABLE)]
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_pin_swap
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
optimize_mirroring
check_placement -verbose

# reports
estimate_parasitics -placement
stage_reports 5_clock_tree

save_checkpoint 5_clock_tree
