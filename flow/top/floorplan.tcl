# Top floorplan: three tiles north, two south around a memory bay, and a spine of one SRAM row between

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/top/floorplan_common.tcl

read_netlist
lassign [site_size $::env(PLACE_SITE)] site_width row_height

# tiles
# The first TOP_COLUMNS tiles in name order form the north row, which the
# RTL feeds from the north strip, and the others the south row.
set columns $::env(TOP_COLUMNS)
lassign [macros_of mbf_tile [expr {2 * $columns - 1}]] tile_width tile_height tiles
set north_tiles [lrange $tiles 0 [expr {$columns - 1}]]
set south_tiles [lrange $tiles $columns end]

# SRAMs
# Banks are the SRAMs in name order. The first four (lanes 0 and 1) form
# the spine's row, the other four (lanes 2 and 3) the bay's pairs.
lassign [macros_of RM_IHPSG13_2P_256x32_c2_bm_bist 8] sram_width sram_height srams
set spine_srams [lrange $srams 0 3]
set bay_srams [lrange $srams 4 7]

# margins
# Each strip's east-west nets run on Metal3 and Metal5, whose router shares
# (0.85 of a 0.42 um pitch each) give 4 tracks per um of height. The north
# strip holds the feed repeater, advance copies and sum return registers of
# the north row, the AXI slave, the registers and the collector. Its
# busiest cut, between the middle gap and the west tile's feed pins, has
# about 340 nets as placed (the north feed, the configuration bus, the
# west and middle tiles' sums and the AXI write side).
set north_strip 80.0
# The south strip gets the rest of the spine. It holds the write, read and
# output registers of the spine's SRAMs, capture and demodulation at its
# west end and the south feed. Its busiest cuts, under banks 0 and 2, have
# about 410 nets as placed, mostly the banks' data on its way between their
# pins, capture and the feeder.
set south_strip_min 94.0
# The SRAM row is crossed only in its gaps, on Metal2 and Metal4, which
# give 2.8 tracks per um at the router's share. The die leaves the gaps
# 216.52 um in all, and their widths come from trial placements judged at
# global route. The AFE pins stand beside the south strip and the
# serializer pins beside the north strip, where the collector is, so the
# west end carries almost nothing. The east end takes the east column's
# configuration and the south-east tile's sums, and at 18 um it overflowed.
set west_end 8.0
set east_end 22.0
# Between the two SRAMs of each half row, the south tile's sums and its
# configuration cross between the strips, about 35 nets in the west space.
# In the east space also the collector's read data and feed bits turning
# south, and at 40 um it overflowed by about 500 tracks, so it gets more.
set west_spacing 36.0
set east_spacing 56.0
# The middle gap gets the rest of the row. It takes the feed to the north
# strip (about 110 nets) and the configuration and AXI handoff between the
# registers and the feeder's delays, and left free tracks at 99 um.
set feed_gap_min 90.0
# In the bay, the two SRAMs of a pair face each other across a channel that
# holds the write, read and output registers of both, and a tie cell for
# each tied pin.
set pair_channel 56.0
# Between the bay's upper pair and the spine, room for the feeder. Its
# cells can also spread into the south strip above.
set feeder_room_min 70.0
# cells keep this far from every macro, for pin access and edge rules
set halo 10.0

# die
lassign [initialize_die $site_width $row_height $tile_width $tile_height] \
  tiles_x tile_pitch die_width die_height south_tiles_y north_tiles_y
cell_tracks
routing_layers

# tile rows
# The north row is in R0 and the south row in MX, so that every tile's pins
# face the spine. A tile west of the die's middle is mirrored east to west
# besides (MY in the north row, R180 in the south row), which turns its
# feed pins, the west end of its pin row, towards the middle. The feed then
# reaches it without running along the strip over the tile. The south tiles
# take the outer columns, under the outer north tiles, and the middle
# column is the memory bay.
set bay_column [expr {$columns / 2}]
set south_columns {}
for {set column 0} {$column < $columns} {incr column} {
  if {$column != $bay_column} {
    lappend south_columns $column
  }
}
for {set column 0} {$column < $columns} {incr column} {
  set x [expr {$tiles_x + $column * $tile_pitch}]
  set orientation [expr {$column < $bay_column ? "MY" : "R0"}]
  place_macro -macro_name [lindex $north_tiles $column] -location [list $x $north_tiles_y] -orientation $orientation -exact
}
foreach tile $south_tiles column $south_columns {
  set x [expr {$tiles_x + $column * $tile_pitch}]
  set orientation [expr {$column < $bay_column ? "R180" : "MX"}]
  place_macro -macro_name $tile -location [list $x $south_tiles_y] -orientation $orientation -exact
}
set spine_bottom [expr {$south_tiles_y + $tile_height}]
set spine_top $north_tiles_y

# spine SRAM row
# One row in R0 with its pins facing the south strip, two SRAMs on each side
# of the middle gap, in bank order from west to east.
set spine_srams_y [snap_down [expr {$spine_top - $north_strip - $sram_height}] $row_height]
set south_strip [expr {$spine_srams_y - $spine_bottom}]
if {$south_strip < $south_strip_min} {
  error [format "south strip of %.2f um, at least %.2f um needed" $south_strip $south_strip_min]
}
set spine_srams_x [sram_row_x $die_width $sram_width $site_width $west_end $west_spacing $east_spacing $east_end \
  $feed_gap_min]
place_row $spine_srams $spine_srams_x $spine_srams_y R0

# memory bay
# Two pairs, each an R0 SRAM over an MX SRAM with their pins facing each
# other across the pair's channel: banks 6 over 7 at the south edge, and
# banks 4 over 5 right above them, the two halos apart. The feeder gets
# the rest, between the upper pair and the spine, where the bay's read data
# and the spine's meet.
set bay_x [expr {$tiles_x + $bay_column * $tile_pitch}]
set bay_srams_x [snap_down [expr {$bay_x + ($tile_width - $sram_width) / 2}] $site_width]
set lower_mx_y [snap_up $::env(TOP_EDGE) $row_height]
set lower_r0_y [snap_up [expr {$lower_mx_y + $sram_height + $pair_channel}] $row_height]
set upper_mx_y [snap_up [expr {$lower_r0_y + $sram_height + 2 * $halo}] $row_height]
set upper_r0_y [snap_up [expr {$upper_mx_y + $sram_height + $pair_channel}] $row_height]
set feeder_room [expr {$spine_bottom - $upper_r0_y - $sram_height}]
if {$feeder_room < $feeder_room_min} {
  error [format "the bay leaves the feeder %.2f um, at least %.2f um needed" $feeder_room $feeder_room_min]
}
set between_pairs [expr {$upper_mx_y - $lower_r0_y - $sram_height}]
foreach sram $bay_srams y [list $upper_r0_y $upper_mx_y $lower_r0_y $lower_mx_y] orientation {R0 MX R0 MX} {
  place_macro -macro_name $sram -location [list $bay_srams_x $y] -orientation $orientation -exact
}

# keep-outs
# The channels between the north tiles are kept free of cells, so that
# their tracks carry only the north pins' nets and the AXI slave sits in
# the north strip below them.
set channels [channel_spans $tiles_x $tile_pitch $tile_width]
foreach span $channels {
  keep_out [lindex $span 0] $north_tiles_y [lindex $span 1] $die_height
}
cut_rows -halo_width_x $halo -halo_width_y $halo

# pins
# AFE pins on the west edge of the spine beside the south strip, where
# capture is, and serializer pins on its east edge beside the north strip,
# where the collector takes the sums of the three north tiles, each in bit
# order. With the serializer pins beside the south strip, the collector's
# outputs crossed the SRAM row and overflowed its east space. The north pins
# sit right over the channels between the north tiles, so their nets drop
# straight down the channel, about 65 to each.
place_top_pins [list $spine_bottom $spine_srams_y] [list [expr {$spine_srams_y + $sram_height}] $spine_top] \
  $channels

# summary
set layout_lines {}
lappend layout_lines [format "spine                     %10.2f um: north strip %.2f, SRAM row %.2f, south strip %.2f" \
  [expr {$spine_top - $spine_bottom}] [expr {$spine_top - $spine_srams_y - $sram_height}] $sram_height $south_strip]
lappend layout_lines [format "SRAM row                  west end %.2f, west space %.2f, middle gap %.2f, east space %.2f, east end %.2f um" \
  {*}[sram_row_gaps $spine_srams_x $sram_width $die_width]]
lappend layout_lines [format "memory bay                %.2f x %.2f um: pair channels %.2f and %.2f um, %.2f um between pairs, %.2f um to the spine" \
  $tile_width $spine_bottom [expr {$upper_r0_y - $upper_mx_y - $sram_height}] \
  [expr {$lower_r0_y - $lower_mx_y - $sram_height}] $between_pairs [expr {$spine_bottom - $upper_r0_y - $sram_height}]]
write_summary $reports/floorplan.txt $north_tiles $south_tiles [expr {$tile_pitch - $tile_width}] $srams $layout_lines

save_checkpoint 1_floorplan
