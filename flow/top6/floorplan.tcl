# Six-beam top floorplan: two rows of three tiles around a spine of two facing SRAM rows and three strips

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/top/floorplan_common.tcl

read_netlist
lassign [site_size $::env(PLACE_SITE)] site_width row_height

# tiles
# The first TOP_COLUMNS tiles in name order form the north row, which the
# RTL feeds from the north strip's repeater, and the others the south row.
set columns $::env(TOP_COLUMNS)
lassign [macros_of mbf_tile [expr {2 * $columns}]] tile_width tile_height tiles
set north_tiles [lrange $tiles 0 [expr {$columns - 1}]]
set south_tiles [lrange $tiles $columns end]

# SRAMs
# Banks are the SRAMs in name order. Banks 0 to 3 (lanes 0 and 1) form the
# north row and banks 4 to 7 (lanes 2 and 3) the south row, each in bank
# order from west to east.
lassign [macros_of RM_IHPSG13_2P_256x32_c2_bm_bist 8] sram_width sram_height srams
set north_srams [lrange $srams 0 3]
set south_srams [lrange $srams 4 7]

# die
lassign [initialize_die $site_width $row_height $tile_width $tile_height] \
  tiles_x tile_pitch die_width die_height south_tiles_y north_tiles_y
cell_tracks
routing_layers

# tile rows
# The north row is in R0 and the south row in MX, so that every tile's pins
# face the spine. The west tile of each row is mirrored east to west
# besides (MY in the north row, R180 in the south row), which turns its
# feed pins, the west end of its pin row, towards the middle of the die.
set middle_x [expr {$die_width / 2}]
for {set column 0} {$column < $columns} {incr column} {
  set x [expr {$tiles_x + $column * $tile_pitch}]
  set west [expr {$x + $tile_width / 2 < $middle_x - $site_width}]
  place_macro -macro_name [lindex $north_tiles $column] -location [list $x $north_tiles_y] \
    -orientation [expr {$west ? "MY" : "R0"}] -exact
  place_macro -macro_name [lindex $south_tiles $column] -location [list $x $south_tiles_y] \
    -orientation [expr {$west ? "R180" : "MX"}] -exact
}
set spine_bottom [expr {$south_tiles_y + $tile_height}]
set spine_top $north_tiles_y

# SRAM rows
# The north row is in R0 with its pins facing south and the south row in
# MX with its pins facing north, so both face the centre strip. The rows
# have the same gaps, so the middle gaps stand over each other and the feed
# leaves the feeder for both repeaters on the same line.
set north_srams_y [snap_down [expr {$spine_top - $::env(NORTH_STRIP) - $sram_height}] $row_height]
set south_srams_y [snap_up [expr {$spine_bottom + $::env(SOUTH_STRIP)}] $row_height]
set centre_strip [expr {$north_srams_y - $south_srams_y - $sram_height}]
if {$centre_strip < $::env(CENTRE_STRIP_MIN)} {
  error [format "centre strip of %.2f um, at least %.2f um needed" $centre_strip $::env(CENTRE_STRIP_MIN)]
}
# Cells keep a halo from every macro, for pin access and edge rules. The
# two SRAMs of each half stand two halos apart, since nothing needs to
# cross between them.
set halo 10.0
set sram_spacing [expr {2 * $halo}]
set srams_x [sram_row_x $die_width $sram_width $site_width $::env(SRAM_ROW_WEST_END) $sram_spacing $sram_spacing \
  $::env(SRAM_ROW_EAST_END) $::env(SRAM_ROW_MIDDLE_GAP_MIN)]
place_row $north_srams $srams_x $north_srams_y R0
place_row $south_srams $srams_x $south_srams_y MX

# keep-outs
# The channels between the tiles are kept free of cells: the north ones
# carry only the north pins' nets, with the AXI slave in the strip below
# them, and the south ones lie away from all logic.
set channels [channel_spans $tiles_x $tile_pitch $tile_width]
foreach span $channels {
  lassign $span west east
  keep_out $west $north_tiles_y $east $die_height
  keep_out $west 0 $east $spine_bottom
}
cut_rows -halo_width_x $halo -halo_width_y $halo

# regions
# A region holds the cells of one unit, which must stay inside it, and the
# placer keeps every other cell out, so regions stay off the centre strip
# beside the banks, where the banks' registers sit at their pins. The end
# columns take capture and the collector. Each strip's feed repeater gets
# the strip's stretch over the middle gap, and each tile's sum return
# register the stretch of its strip under the tile's sum pins. Without
# these, both sat in the centre strip, and the north feed and the sums
# crossed the SRAM rows in the narrow spaces between their halves. The
# feeder gets none: its address logic sits best spread towards the banks
# that it reads, and the placer centres the rest on the middle gap by
# itself. Held in the middle gap, a read address's select drove 1.2 mm of
# wire to bank 0 and missed setup by 2.9 ns. Each region is named after
# its unit, whose cells join it at global placement, once scan has
# replaced the flops.
set rows_west [lindex $srams_x 0]
set rows_east [expr {[lindex $srams_x 3] + $sram_width}]
set rows_bottom $south_srams_y
set rows_top [expr {$north_srams_y + $sram_height}]
set middle_west [expr {[lindex $srams_x 1] + $sram_width}]
set middle_east [lindex $srams_x 2]
set repeater_west [expr {($middle_west + $middle_east - $::env(REPEATER_LENGTH)) / 2}]
set repeater_east [expr {$repeater_west + $::env(REPEATER_LENGTH)}]
set north_strip_box [list [expr {$rows_top + $halo}] [expr {$spine_top - $halo}]]
set south_strip_box [list [expr {$spine_bottom + $halo}] [expr {$rows_bottom - $halo}]]
set block [ord::get_db_block]
set unit_regions [list \
  u_capture [list 0.0 $rows_bottom $rows_west $rows_top] \
  u_collector [list $rows_east $rows_bottom $die_width $rows_top] \
  u_repeater_north [list $repeater_west [lindex $north_strip_box 0] $repeater_east [lindex $north_strip_box 1]] \
  u_repeater_south [list $repeater_west [lindex $south_strip_box 0] $repeater_east [lindex $south_strip_box 1]]]
foreach tile $tiles {
  set west $die_width
  set east 0.0
  foreach iterm [[$block findInst $tile] getITerms] {
    if {[string match {sum_*} [[$iterm getMTerm] getName]]} {
      set box [$iterm getBBox]
      set west [expr {min($west, [microns [$box xMin]])}]
      set east [expr {max($east, [microns [$box xMax]])}]
    }
  }
  # With RETURN_BESIDE_REPEATER, a west tile's register moves east to the
  # repeater's region, about halfway to the collector, so that neither its
  # sums' wire from the tile nor the one on to the collector crosses the die.
  if {[info exists ::env(RETURN_BESIDE_REPEATER)] && $::env(RETURN_BESIDE_REPEATER) && $east < $repeater_west} {
    set width [expr {$east - $west}]
    set east [expr {$repeater_west - $halo}]
    set west [expr {$east - $width}]
  }
  set strip [expr {$tile in $north_tiles ? $north_strip_box : $south_strip_box}]
  lappend unit_regions [regsub {u_tile$} $tile u_return] [list $west [lindex $strip 0] $east [lindex $strip 1]]
}
set dbu [$block getDbUnitsPerMicron]
foreach {unit box} $unit_regions {
  set region [odb::dbRegion_create $block ${unit}_region]
  lassign $box west south east north
  odb::dbBox_create $region [expr {round($west * $dbu)}] [expr {round($south * $dbu)}] \
    [expr {round($east * $dbu)}] [expr {round($north * $dbu)}]
  $region setRegionType INCLUSIVE
  puts [format "region of %s: (%.2f, %.2f) to (%.2f, %.2f) um" $unit {*}$box]
}

# pins
# AFE pins on the west edge and serializer pins on the east edge, both
# beside the centre strip, where capture and the collector are, each in bit
# order. The north pins sit right over the channels between the north
# tiles, so their nets drop straight down the channel.
set centre_strip_edge [list [expr {$south_srams_y + $sram_height}] $north_srams_y]
place_top_pins $centre_strip_edge $centre_strip_edge $channels

# summary
lassign [sram_row_gaps $srams_x $sram_width $die_width] west_end west_space middle_gap east_space east_end
set layout_lines {}
lappend layout_lines [format "spine                     %10.2f um: north strip %.2f, SRAM row %.2f, centre strip %.2f, SRAM row %.2f, south strip %.2f" \
  [expr {$spine_top - $spine_bottom}] [expr {$spine_top - $north_srams_y - $sram_height}] $sram_height \
  $centre_strip $sram_height [expr {$south_srams_y - $spine_bottom}]]
lappend layout_lines [format "SRAM rows                 west end %.2f, west space %.2f, middle gap %.2f (%.2f to %.2f), east space %.2f, east end %.2f um" \
  $west_end $west_space $middle_gap $middle_west $middle_east $east_space $east_end]
write_summary $reports/floorplan.txt $north_tiles $south_tiles [expr {$tile_pitch - $tile_width}] $srams $layout_lines

save_checkpoint 1_floorplan
