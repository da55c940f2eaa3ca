# Timing of a stage at its corners, and its figures

source $::env(FLOW_DIR)/common.tcl
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
  set clock_tree_built 1
}
load_checkpoint $::env(REPORT_STAGE)
switch $::env(PARASITICS) {
  placement { estimate_parasitics -placement }
  global_routing { estimate_parasitics -global_routing }
  extraction {
    set_extraction_rules_file $::env(RCX_RULES)
    extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
  }
}

set file $reports/$::env(REPORT_STAGE)_timing.rpt
report_checks -path_delay max -group_path_count $::env(REPORT_PATHS) -format end > $file
report_checks -path_delay max -group_path_count $::env(REPORT_PATHS) -format full_clock_expanded \
  -fields {slew cap fanout input_pins} -digits 3 >> $file

# between registers, without the port budgets
set launch [all_registers -clock_pins]
set capture [all_registers -data_pins]
report_checks -path_delay max -from $launch -to $capture -group_path_count $::env(REPORT_PATHS) -format end >> $file
report_checks -path_delay max -from $launch -to $capture -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout input_pins} -digits 3 >> $file
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout input_pins} -digits 3 >> $file
report_tns -digits 3 >> $file
report_wns -digits 3 >> $file
report_worst_slack -max -digits 3 >> $file
report_worst_slack -min -digits 3 >> $file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
report_design_area >> $file

# figures for the table of runs
# Fill cells count neither as cells nor as area.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} {
    continue
  }
  incr cells
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core [[$block getCoreArea] area]
set scan_masters [lmap pair $::env(SCAN_TWINS) { lindex [split $pair =] 1 }]
set flops 0
set scan 0
foreach cell [all_registers -edge_triggered -cells] {
  incr flops
  if {[get_property [get_property $cell liberty_cell] name] in $scan_masters} {
    incr scan
  }
}
set figures [open $reports/$::env(REPORT_STAGE)_figures.txt w]
puts $figures "wns_ns [format %.3f [worst_slack -max]]"
puts $figures "tns_ns [format %.3f [total_negative_slack -max]]"
puts $figures "hold_ns [format %.3f [worst_slack -min]]"
puts $figures "cells $cells"
puts $figures "area_um2 [format %.0f $area]"
puts $figures "utilization_pct [format %.1f [expr {100 * $area * $dbu * $dbu / $core}]]"
puts $figures "flops $flops"
puts $figures "scan_flops $scan"

# Clock figures at the slow corner behind a tree: the mean arrival at the
# registers, which the top balances against, and the earliest to the latest
# arrival with the derates.
if {[info exists clock_tree_built]} {
  set scene [expr {[info exists ::env(FAST_LIB_FILES)] ? "slow" : [lindex [sta::scenes] 0 0]}]
  puts $figures "clock_insertion_ns [format %.3f [mean_clock_arrival clk $scene]]"
  with_output_to_variable latency { report_clock_latency -clock clk -scenes $scene -digits 3 }
  if {![regexp {(\S+) skew} $latency -> spread]} {
    error "no clock latency report"
  }
  puts $figures "clock_arrival_spread_ns $spread"
}
close $figures
