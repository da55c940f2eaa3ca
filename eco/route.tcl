# ECO 1 route: repair of the new paths, then the changed nets routed incrementally

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/top/setup.tcl
load_clocked_checkpoint 1_patch

set block [ord::get_db_block]
proc read_names {file_name} {
  set file [open $file_name]
  set names [split [string trim [read $file]] \n]
  close $file
  return $names
}
set new_cells [read_names $results/1_patch_cells.txt]
set changed_nets [read_names $results/1_patch_nets.txt]

# Repair may change only the new cells and the nets routed again: every
# other cell and net is held, as the frozen layout has it.
set held_cells {}
set held_nets {}
set frozen {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_cells [$inst getName]] < 0} {
    dict set frozen [$inst getName] [$inst getPlacementStatus]
    if {![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held_cells $inst
    }
  }
}
foreach net [$block getNets] {
  if {[lsearch -exact $changed_nets [$net getName]] < 0 && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}

# The frozen cells stay locked through every repair and legalization.
dict for {name status} $frozen {
  [$block findInst $name] setPlacementStatus LOCKED
}

proc new_path_slack {} {
  set ends {}
  foreach name $::new_cells {
    foreach pin [get_pins -quiet -of_objects [get_cells [string map {\\ ""} $name]] -filter "direction == input"] {
      lappend ends $pin
    }
  }
  foreach end $::changed_ends {
    lappend ends $end
  }
  set setup inf
  set hold inf
  foreach scene {slow fast} {
    foreach pin $ends {
      set setup [expr {min($setup, [get_property $pin slack_max])}]
      set hold [expr {min($hold, [get_property $pin slack_min])}]
    }
  }
  format "setup %.3f ns, hold %.3f ns" $setup $hold
}
set changed_ends {}
foreach name $changed_nets {
  set net [$block findNet $name]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [lsearch -exact $new_cells [[$iterm getInst] getName]] < 0} {
      lappend changed_ends [get_pins [string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
    }
  }
}

# repair on the global routes
global_route -start_incremental
estimate_parasitics -global_routing
puts "new paths before repair: [new_path_slack]"
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_pin_swap -skip_last_gasp -skip_cell_moves
repair_timing -hold -hold_margin $::env(ROUTED_HOLD_MARGIN)
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
puts "new paths after repair: [new_path_slack]"

# routes
# Antenna diodes go on the new wires while the checker finds any.
set route_args [list -droute_time_limit $::env(ROUTE_TIME_LIMIT) -verbose 1]
detailed_route -output_drc $reports/2_route_drc.rpt {*}$route_args
lassign $::env(ANTENNA_CELL) antenna_master
for {set round 1} {$round <= 3} {incr round} {
  set antennas [check_antennas -report_file $reports/2_route_antenna.rpt]
  puts "antenna violations, round $round: $antennas"
  if {$antennas == 0} {
    break
  }
  repair_antennas $antenna_master
  detailed_placement
  detailed_route -output_drc $reports/2_route_drc.rpt {*}$route_args
}
# timing on extracted wires
# The new cells tap frozen nets that may run far from them, which the
# global routes price too low, so repair runs again on extracted wires.
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -for_timing
puts "new paths on extracted wires before repair: [new_path_slack]"
repair_routed_timing -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(ROUTED_HOLD_MARGIN) \
  -route_args $route_args -skip_layers
set violations [detailed_route_num_drvs]
set antennas [check_antennas -report_file $reports/2_route_antenna.rpt]
set faults [check_wiring]
puts "router violations: $violations, antenna violations: $antennas, wiring faults: $faults"

foreach inst $held_cells {
  $inst setDoNotTouch 0
}
dict for {name status} $frozen {
  [$block findInst $name] setPlacementStatus $status
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
save_checkpoint 2_route

extract_parasitics -for_timing
puts "new paths on extracted wires: [new_path_slack]"
set file [open [stage_reports 2_route] a]
puts $file "router_violations $violations"
puts $file "antenna_violations $antennas"
puts $file "wiring_faults $faults"
close $file
