# Top detailed route, with the clock delays set on extracted wires and timing repaired on them

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/top/setup.tcl
load_clocked_checkpoint 6_1_global_route

set block [ord::get_db_block]
set route_args [list -droute_time_limit $::env(ROUTE_TIME_LIMIT) -verbose 1]
detailed_route -output_drc $reports/6_route_drc.rpt {*}$route_args
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -for_timing

# clock delays
# The estimates that set the aclk delay price clk's long trunks higher than
# extraction does, so the count of delay buffers is set again on the
# extracted wires, and each tile's clock pin gets its delay. Nets whose
# pins change lose their wires and are routed again.
global_route -start_incremental
balance_aclk_delay $::env(CLOCK_DELAY_CELL) placement
set touched [delay_tile_clocks $::env(TILE_CLOCK_DELAY_CELL)]
detailed_placement
lappend touched [[$block findBTerm aclk] getNet]
foreach cell [aclk_delay_cells] {
  foreach iterm [$cell getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
      lappend touched [$iterm getNet]
    }
  }
}
foreach net [lsort -unique $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $reports/6_route_drc.rpt {*}$route_args
extract_parasitics -for_timing
puts [format "aclk handoff gap %+.3f ns slow, %+.3f ns fast" {*}[aclk_gaps]]
set ::tile_registers {}
foreach tile [get_cells -filter "ref_name == mbf_tile" *] {
  puts [format "%s clock gap %+.3f ns slow, %+.3f ns fast" [get_full_name $tile] {*}[tile_gaps [get_full_name $tile]]]
}

# timing on extracted wires
# With REPAIR_PAST_UNREACHABLE, the repair's margin holds for every path that
# can reach it, not only up to the first that can't.
if {[info exists ::env(REPAIR_PAST_UNREACHABLE)] && $::env(REPAIR_PAST_UNREACHABLE)} {
  repair_past_unreachable_ends
}
repair_extracted_timing $::env(SETUP_MARGIN) $::env(ROUTED_HOLD_MARGIN) $route_args
set violations [detailed_route_num_drvs]
set antennas [check_antennas -report_file $reports/6_route_antenna.rpt]
set faults [wiring_faults]
puts "router violations: $violations, antenna violations: $antennas, wiring faults: $faults"

# The checkpoint is written before the last extraction, which drops the
# router's patches.
save_checkpoint 6_route

extract_parasitics -for_timing
set file [open [stage_reports 6_route] a]
puts $file "router_violations $violations"
puts $file "antenna_violations $antennas"
puts $file "wiring_faults $faults"
close $file
