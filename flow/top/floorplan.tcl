# Top floorplan: tile rows around a spine of SRAM rows and strips, pins by interface

source $::env(FLOW_DIR)/common.tcl

read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN_NAME)
read_constraints

set db [ord::get_db]
set block [ord::get_db_block]

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

# instance names of one master, in name order
proc instances_of {master_name} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

# The floorplan turns the bottom edge of the tiles and SRAMs towards the
# spine, so every signal pin of theirs must lie on it.
proc require_pins_on_bottom_edge {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box yMin] != 0} {
          error "[$master getName]/[$mterm getName] is not on the bottom edge"
        }
      }
    }
  }
}

proc bits_in_order {bus} {
  set bits {}
  set width [llength [get_ports "$bus\[*\]"]]
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits [get_ports "$bus\[$bit\]"]
  }
  return $bits
}

# site
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

# tiles
set tile_master [$db findMaster mbf_tile]
set tile_width [microns [$tile_master getWidth]]
set tile_height [microns [$tile_master getHeight]]
set tiles [instances_of mbf_tile]
set beams [llength $tiles]
if {$beams < 4 || $beams % 2} {
  error "$beams tiles: the floorplan holds two rows of equal length"
}
set columns [expr {$beams / 2}]
require_pins_on_bottom_edge $tile_master

# SRAMs
set sram_master [$db findMaster RM_IHPSG13_2P_256x32_c2_bm_bist]
set sram_width [microns [$sram_master getWidth]]
set sram_height [microns [$sram_master getHeight]]
set srams [instances_of [$sram_master getName]]
if {[llength $srams] != 8} {
  error "[llength $srams] SRAMs, eight expected"
}
require_pins_on_bottom_edge $sram_master

# margins
# The channels between tiles are kept at their limit of 40 um: each carries
# a TopMetal1 pair and, between the north tiles, the north pins' nets.
set channel 40.0
# Edge of the die around the tile rows, for the north pins' nets on their
# way into the channels.
set edge 10.0
# Each outer strip holds the feed repeaters, advance copies and sum return
# registers of one tile row, and about 330 east-west nets on Metal3 and
# Metal5, which have 2 x 166 tracks in 70 um.
set outer_strip 70.0
# The center strip holds the write, read and output registers of eight
# SRAMs, the feeder and the SRAM pins' tie-offs. It gets whatever height the
# die leaves, and at least this.
set center_strip_min 100.0
# At each end of the SRAM rows, vertical tracks for the nets that pass the
# rows there: the AFE pins' nets into the capture registers at the west end,
# the sums on their way to the collector at the east end. 120 um hold about
# 300 tracks on Metal2 and Metal4 at the router's share of each.
set row_end 120.0
# Between the two SRAMs of a half row, 20 um of vertical tracks
set sram_spacing 20.0
# The feed gap gets the rest of the row. At least it must take the feed bus
# (104 data bits with beat, valid and start, about 115 nets) and the delay
# and configuration nets between the center strip and the north strip,
# about 300 vertical tracks.
set feed_gap_min 120.0
# cells keep this far from every macro, for pin access and edge rules
set halo 10.0

# cells to place
# Synthesized area with every flop counted as its scan twin, grown by what
# the clock tree and the repairs will add.
set twins [dict create {*}[string map {= " "} $::env(SCAN_TWINS)]]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[dict exists $twins [$master getName]]} {
    set master [$db findMaster [dict get $twins [$master getName]]]
  }
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set expected_area [expr {$cell_area * (1.0 + $::env(AREA_GROWTH))}]
set sram_area [expr {8 * $sram_width * $sram_height}]

# die
# Top utilization is the cells and SRAMs over the die less the tiles, on a
# die of 1.6:1. The tile rows, the SRAM rows and the spine's least height
# each set a floor to the width.
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set die_area [expr {($expected_area + $sram_area) / $utilization + $beams * $tile_width * $tile_height}]
set width_for_area [expr {sqrt(1.6 * $die_area)}]
set width_for_tiles [expr {$columns * $tile_width + ($columns - 1) * $channel + 2 * $edge}]
set width_for_srams [expr {4 * $sram_width + 2 * $sram_spacing + $feed_gap_min + 2 * $row_end}]
set spine_min [expr {2 * [snap_up [expr {$sram_height + $outer_strip}] $row_height] + $center_strip_min}]
set width_for_spine [expr {1.6 * (2 * $tile_height + $spine_min + 2 * [snap_up $edge $row_height])}]
set die_width [tcl::mathfunc::max $width_for_area $width_for_tiles $width_for_srams $width_for_spine]
set die_width [snap_up $die_width [expr {2 * $site_width}]]
set die_height [snap_up [expr {$die_width / 1.6}] $row_height]

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] -core_area [list 0 0 $die_width $die_height]

cell_tracks
routing_layers

# tile rows
# The south row is in MX and the north row in R0, so that every tile's pins
# face the spine. The tile pitch is rounded down to the site grid so that no
# channel grows past its limit.
set tile_pitch [snap_down [expr {$tile_width + $channel}] $site_width]
set tiles_x [snap_down [expr {($die_width - $columns * $tile_width - ($columns - 1) * $channel) / 2}] $site_width]
set south_tiles_y [snap_up $edge $row_height]
set north_tiles_y [snap_down [expr {$die_height - $edge - $tile_height}] $row_height]
for {set column 0} {$column < $columns} {incr column} {
  set x [expr {$tiles_x + $column * $tile_pitch}]
  place_macro -macro_name [lindex $tiles $column] -location [list $x $north_tiles_y] -orientation R0 -exact
  place_macro -macro_name [lindex $tiles [expr {$columns + $column}]] -location [list $x $south_tiles_y] \
    -orientation MX -exact
}
set spine_bottom [expr {$south_tiles_y + $tile_height}]
set spine_top $north_tiles_y

# SRAM rows
# Banks are the SRAMs in name order. Bank 2c sits in the north row (R0, pins
# to the south) and bank 2c+1 across the center strip from it in the south
# row (MX, pins to the north), so the two banks of AFE lane c share the
# strip between them. Two columns lie on each side of the feed gap.
set south_srams_y [snap_up [expr {$spine_bottom + $outer_strip}] $row_height]
set north_srams_y [snap_down [expr {$spine_top - $outer_strip - $sram_height}] $row_height]
set sram_pitch [snap_up [expr {$sram_width + $sram_spacing}] $site_width]
set half_row [expr {$sram_pitch + $sram_width}]
set west_half_x [snap_up $row_end $site_width]
set east_half_x [snap_down [expr {$die_width - $row_end - $half_row}] $site_width]
for {set column 0} {$column < 4} {incr column} {
  set x [expr {($column < 2 ? $west_half_x : $east_half_x) + ($column % 2) * $sram_pitch}]
  place_macro -macro_name [lindex $srams [expr {2 * $column}]] -location [list $x $north_srams_y] \
    -orientation R0 -exact
  place_macro -macro_name [lindex $srams [expr {2 * $column + 1}]] -location [list $x $south_srams_y] \
    -orientation MX -exact
}

# keep-outs
cut_rows -halo_width_x $halo -halo_width_y $halo

# pins
# AFE pins on the west edge of the spine and serializer pins on its east
# edge, each in bit order. The north pins sit over the channels between the
# north tiles: the AXI write side over the first, the read side with the
# clocks, resets and scan over the last.
set pin_band 40.0
set first_channel_x [expr {$tiles_x + $tile_width}]
set last_channel_x [expr {$tiles_x + ($columns - 2) * $tile_pitch + $tile_width}]
set channel_width [expr {$tile_pitch - $tile_width}]
set spine_edge [format "%.2f-%.2f" $spine_bottom $spine_top]
set first_channel [format "top:%.2f-%.2f" [expr {$first_channel_x - $pin_band}] \
  [expr {$first_channel_x + $channel_width + $pin_band}]]
set last_channel [format "top:%.2f-%.2f" [expr {$last_channel_x - $pin_band}] \
  [expr {$last_channel_x + $channel_width + $pin_band}]]

set west_pins [concat [bits_in_order afe_data] [get_ports {afe_valid afe_gate}]]
set east_pins [concat [bits_in_order ser_data] [get_ports {ser_valid ser_first}]]
set write_pins [get_ports {s_axi_aw* s_axi_w* s_axi_b*}]
set north_pins [get_ports {s_axi_ar* s_axi_r* clk aclk rst_n aresetn scan_*}]
set sided [lmap port [concat $west_pins $east_pins $write_pins $north_pins] { get_full_name $port }]
foreach port [get_ports *] {
  if {[get_full_name $port] ni $sided} {
    error "port [get_full_name $port] has no side"
  }
}

set_io_pin_constraint -pin_names $west_pins -region left:$spine_edge
set_io_pin_constraint -pin_names $east_pins -region right:$spine_edge
set_io_pin_constraint -pin_names $write_pins -region $first_channel
set_io_pin_constraint -pin_names $north_pins -region $last_channel
set_io_pin_constraint -pin_names $west_pins -group -order
set_io_pin_constraint -pin_names $east_pins -group -order
place_pins -hor_layers Metal3 -ver_layers {Metal2 Metal4} -min_distance 2

# summary
set free_area [expr {$die_width * $die_height - $beams * $tile_width * $tile_height}]
set summary [open $reports/floorplan.txt w]
puts $summary [format "synthesized cells, scan   %10.0f um2" $cell_area]
puts $summary [format "expected after growth     %10.0f um2 (+%.0f%%)" $expected_area [expr {100 * $::env(AREA_GROWTH)}]]
puts $summary [format "width floors              area %.2f, tiles %.2f, SRAMs %.2f, spine %.2f um" \
  $width_for_area $width_for_tiles $width_for_srams $width_for_spine]
puts $summary [format "die                       %10.2f x %.2f um, aspect %.3f" \
  $die_width $die_height [expr {$die_width / $die_height}]]
puts $summary [format "tiles                     %d of %.2f x %.2f um, channels %.2f um" \
  $beams $tile_width $tile_height $channel_width]
puts $summary [format "spine                     %10.2f um: north strip %.2f, center strip %.2f, south strip %.2f" \
  [expr {$spine_top - $spine_bottom}] [expr {$spine_top - $north_srams_y - $sram_height}] \
  [expr {$north_srams_y - $south_srams_y - $sram_height}] [expr {$south_srams_y - $spine_bottom}]]
puts $summary [format "SRAM rows                 west end %.2f um, feed gap %.2f um, east end %.2f um" \
  $west_half_x [expr {$east_half_x - $west_half_x - $half_row}] [expr {$die_width - $east_half_x - $half_row}]]
puts $summary [format "utilization               %10.1f%% expected (cells and SRAMs over %.0f um2)" \
  [expr {100 * ($expected_area + $sram_area) / $free_area}] $free_area]
close $summary

save_checkpoint 1_floorplan
