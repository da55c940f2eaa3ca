# The layout tool's own commands that the flow's scripts use, under names of
# the flow's. Sourced by flow/common.tcl from $LAYOUT_COMMANDS.

# wiring faults of the routed design: opens, shorts and dangling wires
proc wiring_faults {} {
  return [check_wiring]
}

# clock trees evened out on global routes
proc repair_routed_clock_skew {max_skew} {
  repair_clock_tree -max_skew $max_skew
}

# setup and hold repair on extracted wires, with the repaired nets routed again
proc repair_extracted_timing {setup_margin hold_margin route_args} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -route_args $route_args
}

# Setup repair goes on past ends that can't reach the margin, such as an
# SRAM's read, and closes the others.
proc repair_past_unreachable_ends {} {
  set_opt_config -close_reachable 1
}
