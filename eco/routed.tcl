# ECO 1 routed layout: the spliced DEF checked and timed, and saved as the stage's database

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/top/setup.tcl

set ::clock_tree_built 1
read_def $results/3_route_spliced.def
read_constraints
routing_layers
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports $::env(SCAN_ENABLE)]
set block [ord::get_db_block]

# checks of the whole layout
drt::check_drc -output_file $reports/3_route_drc.rpt
set markers [$block findMarkerCategory DRC]
set violations [expr {$markers eq "NULL" ? 0 : [$markers getMarkerCount]}]
set antennas [check_antennas -report_file $reports/3_route_antenna.rpt]
set faults [wiring_faults]
puts "router violations: $violations, antenna violations: $antennas, wiring faults: $faults"

save_checkpoint 3_route

# new paths on extracted wires
# The cells and nets of the ECO, from the patch and the repair
proc read_names {file_name} {
  set file [open $file_name]
  set names [split [string trim [read $file]] \n]
  close $file
  return $names
}
set ends {}
foreach name [read_names $results/2_repair_nets.txt] {
  foreach iterm [[$block findNet $name] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend ends [get_pins [string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
    }
  }
}
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -for_timing
set setup inf
set hold inf
foreach pin $ends {
  set setup [expr {min($setup, [get_property $pin slack_max])}]
  set hold [expr {min($hold, [get_property $pin slack_min])}]
}
puts [format "new paths on extracted wires: setup %.3f ns, hold %.3f ns" $setup $hold]
set file [open [stage_reports 3_route] a]
puts $file "router_violations $violations"
puts $file "antenna_violations $antennas"
puts $file "wiring_faults $faults"
puts $file [format "new_path_setup_ns %.3f" $setup]
puts $file [format "new_path_hold_ns %.3f" $hold]
close $file
if {$violations || $antennas || $faults} {
  error "the routed layout has $violations router violations, $antennas antenna violations and $faults wiring faults"
}
if {$setup < 0 || $hold < 0} {
  error "the new paths miss timing on extracted wires"
}
