# Top power grid: Metal1 rails, TopMetal1 straps with the pins, Metal5 over the SRAMs

source $::env(FLOW_DIR)/common.tcl
load_checkpoint 2_scan

set block [ord::get_db_block]

# supplies
# The SRAM's periphery (VDD!) and array (VDDARRAY!) both take VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# north tiles, west to east
set north_tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mbf_tile" && [$inst getOrient] eq "R0"} {
    set box [$inst getBBox]
    lappend north_tiles [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
  }
}
set north_tiles [lsort -real -index 0 $north_tiles]
lassign [lindex $north_tiles 0] first_tile_west first_tile_east
set second_tile_west [lindex $north_tiles 1 0]

# TopMetal1 straps
# VSS and VDD in pairs over the whole die, tiles and SRAMs included. The
# pitch is the tile pitch over 14, about 73 um, and one pair is centred on
# the first channel between tiles, so every channel holds a pair. Both are
# put on a 10 nm grid, which moves the pair in the last channel by a few nm.
set strap_width 4.0
set strap_spacing 4.0
set tile_pitch [expr {$second_tile_west - $first_tile_west}]
set strap_pitch [expr {round($tile_pitch / 14 * 100) / 100.0}]
set channel_center [expr {($first_tile_east + $second_tile_west) / 2}]
# The offset places the first strap's centre line.
set strap_offset [expr {round(fmod($channel_center - ($strap_width + $strap_spacing) / 2, $strap_pitch) * 100) / 100.0}]

# core grid
# Metal5 runs parallel to the rails, so the rails join TopMetal1 through
# via stacks. TopMetal2 is left to the chip.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAMs
# Their supply pins run upright on Metal4, VDD! in the lower third and
# VDDARRAY! in the upper two. Metal5 straps every 16 um cross both parts,
# and join the TopMetal1 straps above.
define_pdn_grid -name sram -macro -cells RM_IHPSG13_2P_256x32_c2_bm_bist -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 3.0 -spacing 5.0 -pitch 16.0 -offset 2.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# tiles
# A tile's supply pins are its Metal5 straps, which the TopMetal1 straps
# crossing it join.
define_pdn_grid -name tile -macro -cells mbf_tile -voltage_domains CORE
add_pdn_connect -grid tile -layers {Metal5 TopMetal1}

pdngen

foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    error "$net has unconnected shapes"
  }
}

# macro connections
# Every SRAM, the bay's included, must have vias from its Metal5 straps down
# to its Metal4 supply pins, and every tile vias from the TopMetal1 straps
# down to its Metal5 pins, on both nets.
proc vias_inside {net bottom_layer box} {
  set count 0
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia]} {
        continue
      }
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getBlockVia]
      }
      if {[[$via getBottomLayer] getName] eq $bottom_layer
          && [$shape xMin] < [$box xMax] && [$shape xMax] > [$box xMin]
          && [$shape yMin] < [$box yMax] && [$shape yMax] > [$box yMin]} {
        incr count
      }
    }
  }
  return $count
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set bottom_layer [expr {[$master getName] eq "mbf_tile" ? "Metal5" : "Metal4"}]
  set counts {}
  foreach net_name {VDD VSS} {
    set count [vias_inside [$block findNet $net_name] $bottom_layer [$inst getBBox]]
    if {$count == 0} {
      error "[$inst getName] ([$inst getOrient]) has no $net_name vias on $bottom_layer"
    }
    lappend counts "$net_name $count"
  }
  puts "[$inst getName] [$inst getOrient]: vias on $bottom_layer [join $counts {, }]"
}

save_checkpoint 3_pdn
