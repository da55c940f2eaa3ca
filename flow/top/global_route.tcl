# Top global route: antenna cells at the tiles, the routes, timing on them and antenna repair

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/top/setup.tcl
load_clocked_checkpoint 5_clock_tree

set db [ord::get_db]
set block [ord::get_db_block]
lassign $::env(ANTENNA_CELL) antenna_master antenna_pin
set antenna [$db findMaster $antenna_master]

# antenna cells at the tiles
# The tile's abstract states no antenna areas, so the checker can't see
# that a long top wire into a tile input, or from a tile output into a
# gate, charges a gate that only a higher metal joins to a diffusion. Each
# tile input and each gate that a tile drives gets a diode beside it, also
# on a net that is kept out of repair.
proc add_antenna {net x y} {
  set cell [odb::dbInst_create $::block $::antenna tile_antenna_[incr ::antenna_count]]
  $cell setLocation [expr {round($x)}] [expr {round($y)}]
  $cell setPlacementStatus PLACED
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$cell findITerm $::antenna_pin] connect $net
  $net setDoNotTouch $kept
}
set antenna_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "mbf_tile"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      add_antenna $net [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        set master [[$load getInst] getMaster]
        if {[$load isInputSignal] && ![$master isBlock]} {
          set box [[$load getInst] getBBox]
          add_antenna $net [$box xMin] [$box yMin]
        }
      }
    }
  }
}
global_connect
detailed_placement
puts "antenna cells at the tiles: $antenna_count"

# An overflow stops the stage: detailed routing starts only from a global
# route that fits.
set congestion $reports/6_1_global_route_congestion.rpt
global_route -congestion_report_file $congestion

# clock trees on the routes
# The routes make the trees' wires longer than the estimate that built
# them, so the trees are evened out again.
estimate_parasitics -global_routing
repair_routed_clock_skew $::env(CLOCK_MAX_SKEW)

# timing on the routes
# Cells that the repairs add or move are routed again at the end of the
# incremental session. Where RECOVER_SETUP_LIMIT is set, cells then give
# back drive that their paths don't need.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_pin_swap
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
if {[info exists ::env(RECOVER_SETUP_LIMIT)]} {
  source $::env(FLOW_DIR)/top/recover.tcl
}
detailed_placement
global_route -end_incremental

# antennas
# Diodes go in by the global routes, with a margin on the ratios for the
# detailed wires, which run longer.
repair_antennas $antenna_master -ratio_margin $::env(ANTENNA_MARGIN)
global_connect
check_placement -verbose
puts "antenna violations on the global routes: [check_antennas]"

# reports
estimate_parasitics -global_routing
set figures [stage_reports 6_1_global_route]
set overflow 0
if {[file exists $congestion]} {
  set file [open $congestion]
  foreach line [split [read $file] \n] {
    if {[regexp {congestion:(\d+)} $line -> tracks]} {
      incr overflow $tracks
    }
  }
  close $file
}
set file [open $figures a]
puts $file "antenna_cells $antenna_count"
puts $file "tracks_over_share $overflow"
close $file

save_checkpoint 6_1_global_route
