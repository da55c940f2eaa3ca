# Beam tile clock tree, then timing and hold repair against the built tree

source $::env(FLOW_DIR)/common.tcl
load_checkpoint 7_repair
estimate_parasitics -placement

# tree
# IHP's Liberty limits every net to a fanout of 8, clock nets included, so
# the sink clusters hold 8 at most. Each clock gate drives a tree of its
# own, balanced against the free branches.
clock_tree_synthesis -sink_clustering_size $::env(CLOCK_FANOUT) -max_skew $::env(CLOCK_MAX_SKEW)
report_cts -out_file $reports/8_clock_tree_cts.txt

# insertion delay
# The top balances its registers against the tile's insertion delay of
# about 1.0 ns at the slow corner. Where the tree is shallower, buffers go
# in at its root, one at a time, while each brings the mean arrival nearer.
set clock_tree_built 1
set clock_port_net [get_name [get_nets -of_objects [get_ports clk]]]
set inserted 0
while {$inserted < 8} {
  set before [mean_clock_arrival clk slow]
  set root [insert_buffer -net $clock_port_net -buffer_cell $::env(CLOCK_BUFFER) \
    -buffer_name clock_root_delay -net_name clock_root]
  if {$root eq ""} {
    error "no buffer inserted at the clock root"
  }
  estimate_parasitics -placement
  set after [mean_clock_arrival clk slow]
  if {abs($after - $::env(CLOCK_INSERTION)) >= abs($before - $::env(CLOCK_INSERTION))} {
    remove_buffers [list $root]
    estimate_parasitics -placement
    break
  }
  incr inserted
}
puts [format "clock insertion at the slow corner: %.3f ns, %d buffers at the root" \
  [mean_clock_arrival clk slow] $inserted]

# The port budgets count from the mean clock arrival at the registers, so
# the constraints are read again once the tree stands.
read_constraints
estimate_parasitics -placement

# repair
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

detailed_placement
optimize_mirroring
check_placement -verbose

report_clock_latency -clock clk -digits 3
report_clock_skew -clock clk -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

save_checkpoint 8_clock_tree
