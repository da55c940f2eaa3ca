# Top placement: detailed placement and repairs of the stitched design, timed at the slow corner

source $::env(FLOW_DIR)/common.tcl
load_checkpoint 4_2_stitch

set db [ord::get_db]
set block [ord::get_db_block]

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# port buffers
# Timing repair takes out buffers that no late path needs, a port's own
# among them, so every port's buffer is kept as it is.
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      [$iterm getInst] setDoNotTouch 1
      incr port_buffers
    }
  }
}
puts "port buffers kept: $port_buffers"

# core reset
# Where RESET_TREE_ROOT names the synchronizer's output cell, the reset gets
# its own tree before the repairs, which leave it alone.
if {[info exists ::env(RESET_TREE_ROOT)]} {
  source $::env(FLOW_DIR)/top/reset_tree.tcl
}

# design rules and timing
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
# The logic is kept as synthesized (no pin swaps, no rebuilt cones), which
# leaves the netlist quick to prove equal to the RTL; the top's paths have
# over a nanosecond to spare after placement.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_pin_swap
detailed_placement
optimize_mirroring
check_placement -verbose

# macros
# Tiles and SRAMs stay where the floorplan put them, inside the die and
# clear of each other.
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      error "macro [$inst getName] is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      error "macro [$inst getName] lies outside the die"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        error "macros [$inst getName] and [$other getName] overlap"
      }
    }
    lappend macros $inst
  }
}

# timing at the slow corner, with the constraints' derates and uncertainty
estimate_parasitics -placement
set timing $reports/4_place_timing.rpt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout input_pins} -digits 3 > $timing
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout input_pins} -digits 3 >> $timing
report_tns -digits 3 >> $timing
report_wns -digits 3 >> $timing
report_worst_slack -max -digits 3 >> $timing
report_worst_slack -min -digits 3 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
check_setup -verbose >> $timing

# figures
# Top utilization counts the standard cells and SRAMs over the die less the
# tiles' outlines.
set cells 0
set cell_area 0.0
set sram_area 0.0
set tile_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master getName] eq "mbf_tile"} {
    set tile_area [expr {$tile_area + $area}]
  } elseif {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set die_area [expr {[microns [$die dx]] * [microns [$die dy]]}]
set figures [open $reports/4_place_figures.txt w]
puts $figures "wns_ns [format %.3f [worst_slack -max]]"
puts $figures "tns_ns [format %.3f [total_negative_slack -max]]"
puts $figures "hold_ns [format %.3f [worst_slack -min]]"
puts $figures "cells $cells"
puts $figures "cell_area_um2 [format %.0f $cell_area]"
puts $figures "utilization_pct [format %.1f [expr {100 * ($cell_area + $sram_area) / ($die_area - $tile_area)}]]"

save_checkpoint 4_place

# routability
# A global route of the placement, kept out of the checkpoint, sums the
# tracks by which gcell edges exceed the router's share of each layer.
# No report is written when nothing is congested.
set congestion_report $reports/4_place_congestion.rpt
file delete -force $congestion_report
global_route -allow_congestion -congestion_report_file $congestion_report
set overflow 0
if {[file exists $congestion_report]} {
  set congestion [open $congestion_report]
  foreach line [split [read $congestion] \n] {
    if {[regexp {congestion:(\d+)} $line -> tracks]} {
      incr overflow $tracks
    }
  }
  close $congestion
}
puts $figures "overflow_tracks $overflow"
close $figures
