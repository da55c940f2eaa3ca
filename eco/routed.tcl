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

proc read_names {file_name} {
  set file [open $file_name]
  set names [split [string trim [read $file]] \n]
  close $file
  return $names
}

# checks of the whole layout
drt::check_drc -output_file $reports/3_route_drc.rpt
set markers [$block findMarkerCategory DRC]
set violations [expr {$markers eq "NULL" ? 0 : [$markers getMarkerCount]}]
set antennas [check_antennas -report_file $reports/3_route_antenna.rpt]
set faults [wiring_faults]
puts "router violations: $violations, antenna violations: $antennas, wiring faults: $faults"
check_placement -verbose
source $::env(ECO_DIR)/clock_spacing.tcl
set spacing [clock_spacing_faults [read_names $results/3_route_nets.txt] $reports/3_route_clock_spacing.rpt]

save_checkpoint 3_route

# cells with a pin on a routed net, for the comparison with the frozen top
set attached {}
foreach name [read_names $results/3_route_nets.txt] {
  foreach iterm [[$block findNet $name] getITerms] {
    dict set attached [string map {\\ ""} [[$iterm getInst] getName]] 1
  }
}
set file [open $results/3_route_cells.txt w]
puts $file [join [lsort [dict keys $attached]] \n]
close $file

# new paths on extracted wires
# The cells and nets of the ECO, from the patch and the repair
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
# clock arrival of the new flops against the leaf that the new gate joins
# and the top's clk registers
set leaf [$block findNet [string trim [lindex [read_names $results/1_patch_clock_leaf.txt] 0]]]
set leaf_pins {}
set new_pins {}
foreach net [$block getNets] {
  if {$net ne $leaf && ![string match $::env(ECO_PREFIX)clock_leaf_* [$net getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $::env(CLOCK_GATE)} {
      set pin [get_pins [string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
      if {$net eq $leaf} {
        lappend leaf_pins $pin
      } else {
        lappend new_pins $pin
      }
    }
  }
}
set core_pins {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  if {![get_property [$pin instance] is_macro] && $pin ni $new_pins} {
    lappend core_pins $pin
  }
}
set arrivals {}
foreach scene {slow fast} {
  foreach {group pins} [list leaf $leaf_pins new $new_pins frozen $core_pins] {
    lassign [latency_summary $pins $scene clk] count mean least most
    puts [format "clock arrival %s %-4s %5d registers: mean %.3f, least %.3f, most %.3f ns" $scene $group $count $mean $least $most]
    lappend arrivals [format "clock_arrival_%s_%s_ns %.3f %.3f %.3f" $scene $group $mean $least $most]
  }
}

set file [open [stage_reports 3_route] a]
puts $file [join $arrivals \n]
puts $file "router_violations $violations"
puts $file "antenna_violations $antennas"
puts $file "wiring_faults $faults"
puts $file "clock_spacing_faults $spacing"
puts $file [format "new_path_setup_ns %.3f" $setup]
puts $file [format "new_path_hold_ns %.3f" $hold]
close $file
if {$violations || $antennas || $faults || $spacing} {
  error "the routed layout has $violations router violations, $antennas antenna violations, $faults wiring faults\
    and $spacing wires closer to a clock net than its rule"
}
if {$setup < 0 || $hold < 0} {
  error "the new paths miss timing on extracted wires"
}
