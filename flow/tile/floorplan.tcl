# Beam tile floorplan: outline from the expected cell area and the top's arrangement, pins on the south edge

source $::env(FLOW_DIR)/common.tcl

read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN_NAME)
read_constraints

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# expected cell area
# Synthesized area, with every flop counted as its scan twin, grown by what
# the clock tree and the repairs will add.
set twins [dict create {*}[string map {= " "} $::env(SCAN_TWINS)]]
set synthesized 0.0
set scan 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set synthesized [expr {$synthesized + $area}]
  if {[dict exists $twins [$master getName]]} {
    set twin [$db findMaster [dict get $twins [$master getName]]]
    set scan [expr {$scan + double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
  } else {
    set scan [expr {$scan + $area}]
  }
}
set expected [expr {$scan * (1.0 + $::env(AREA_GROWTH))}]

# core and die
foreach lib [$db getLibs] {
  if {[$lib findSite $::env(PLACE_SITE)] ne "NULL"} {
    set site [$lib findSite $::env(PLACE_SITE)]
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set margin_x [expr {ceil($::env(CORE_MARGIN) / $site_width) * $site_width}]
set margin_y [expr {ceil($::env(CORE_MARGIN) / $row_height) * $row_height}]
set core_area [expr {$expected / ($::env(CORE_UTILIZATION) / 100.0)}]

# aspect
# The tile's shape is chosen so that the top's die comes out at its aspect
# with the spine it needs between the tile rows. With n tiles across, tile
# outline w x h, channels c, die edges e, die aspect a and spine s:
#   width  W = n w + (n - 1) c + 2 e
#   height W / a = 2 h + s + 2 e
# With h = core height + 2 margin_y and w = core area / core height +
# 2 margin_x, the core height is the positive root of
#   2 y^2 + (4 margin_y + s + 2 e - (2 n margin_x + (n - 1) c + 2 e) / a) y - n core area / a = 0
set columns $::env(TOP_COLUMNS)
set top_aspect $::env(TOP_ASPECT)
set spine $::env(TOP_SPINE)
set edge $::env(TOP_EDGE)
set channel [expr {floor($::env(TOP_CHANNEL) / $site_width + 1e-6) * $site_width}]
set edge_x [expr {ceil($edge / $site_width - 1e-6) * $site_width}]
set linear [expr {4 * $margin_y + $spine + 2 * $edge
  - (2 * $columns * $margin_x + ($columns - 1) * $channel + 2 * $edge_x) / $top_aspect}]
set constant [expr {$columns * $core_area / $top_aspect}]
set root [expr {(-$linear + sqrt($linear * $linear + 8 * $constant)) / 4}]

# The top puts the tiles on its site grid: channels of whole sites, the
# west and east edges rounded up to whole sites, the south row one whole
# row above the die's edge and the north row whole rows below it, and the
# die exactly at its aspect. This is the spine that a core leaves it.
proc top_die {core_width core_height} {
  set tile_width [expr {$core_width + 2 * $::margin_x}]
  set tile_height [expr {$core_height + 2 * $::margin_y}]
  set width [expr {$::columns * $tile_width + ($::columns - 1) * $::channel + 2 * $::edge_x}]
  set height [expr {$width / $::top_aspect}]
  set south [expr {ceil($::edge / $::row_height - 1e-6) * $::row_height}]
  set north [expr {floor(($height - $::edge - $tile_height) / $::row_height + 1e-6) * $::row_height}]
  return [list $width $height [expr {$north - $south - $tile_height}]]
}

# Rows are whole, and for each count near the root the width is the
# narrowest on the site grid that leaves the top its spine. Of these cores,
# the smallest that holds the wanted area is taken.
set best {}
for {set rows [expr {int($root / $row_height) - 1}]} {$rows <= int($root / $row_height) + 2} {incr rows} {
  set height [expr {$rows * $row_height}]
  set width [expr {ceil(($top_aspect * (2 * ($height + 2 * $margin_y) + $spine + 2 * $edge)
    - ($columns - 1) * $channel - 2 * $edge_x) / $columns / $site_width) * $site_width - 2 * $margin_x}]
  while {[lindex [top_die $width $height] 2] < $spine - 1e-6} {
    set width [expr {$width + $site_width}]
  }
  while {[lindex [top_die [expr {$width - $site_width}] $height] 2] >= $spine - 1e-6} {
    set width [expr {$width - $site_width}]
  }
  set area [expr {$width * $height}]
  if {$area >= $core_area && (![llength $best] || $area < [lindex $best 2])} {
    set best [list $width $height $area]
  }
}
if {![llength $best]} {
  error "no core near $root um high holds $core_area um2"
}
lassign $best core_width core_height
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set aspect [expr {$core_height / $core_width}]

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

set summary [open $reports/floorplan.txt w]
puts $summary [format "synthesized cell area   %10.0f um2" $synthesized]
puts $summary [format "with scan flops         %10.0f um2" $scan]
puts $summary [format "expected after growth   %10.0f um2 (+%.1f%%)" $expected [expr {100 * $::env(AREA_GROWTH)}]]
puts $summary [format "core                    %10.2f x %.2f um, %.0f um2 for %.0f um2 at %s%%, expected %.1f%%" \
  $core_width $core_height [expr {$core_width * $core_height}] $core_area $::env(CORE_UTILIZATION) \
  [expr {100 * $expected / ($core_width * $core_height)}]]
puts $summary [format "die                     %10.2f x %.2f um, core height over width %.3f" $die_width $die_height $aspect]
puts $summary [format "top die for this tile   %10.2f x %.2f um, spine %.2f um" {*}[top_die $core_width $core_height]]
close $summary

cell_tracks
routing_layers

# pins
# All pins sit on the south edge, which faces the spine, in groups by
# function from west to east, with a gap between groups. The pitch is the
# widest that fits the core's width on the layer's tracks.
set groups {}
set count 0
foreach patterns $::env(PIN_GROUPS) {
  set names {}
  foreach pattern $patterns {
    set found [lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }]]
    if {![llength $found]} {
      error "pin group pattern $pattern matches no port"
    }
    lappend names {*}$found
  }
  lappend groups $names
  incr count [llength $names]
}
if {$count != [llength [get_ports *]]} {
  error "pin groups cover $count of [llength [get_ports *]] ports"
}
set pin_layer [[$db getTech] findLayer $::env(PIN_LAYER)]
set track [expr {double([$pin_layer getPitch]) / $dbu}]
set slots [expr {$count + $::env(PIN_GROUP_GAP) * ([llength $groups] - 1)}]
set pitch [expr {floor($core_width / $slots / $track) * $track}]
set x [expr {round(($margin_x + ($core_width - $pitch * ($slots - 1)) / 2) / $track) * $track}]
lassign $::env(PIN_SIZE) pin_width pin_length
foreach names $groups {
  foreach name $names {
    place_pin -pin_name $name -layer $::env(PIN_LAYER) -location [list $x [expr {$pin_length / 2}]] \
      -pin_size $::env(PIN_SIZE)
    set x [expr {$x + $pitch}]
  }
  set x [expr {$x + $::env(PIN_GROUP_GAP) * $pitch}]
}
puts [format "pins: %d on %s at a pitch of %.2f um" $count $::env(PIN_LAYER) $pitch]

# rows
# The kit has no well-tap or end-cap cells; as on the platform, the rows
# are only cut around blockages.
cut_rows

save_checkpoint 1_floorplan
