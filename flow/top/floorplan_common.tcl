# Procedures shared by the five-tile and six-tile top floorplans

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

proc read_netlist {} {
  read_verilog $::env(SYNTH_NETLIST)
  link_design $::env(DESIGN_NAME)
  read_constraints
}

# width and height of a site
proc site_size {name} {
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $name]
    if {$site ne "NULL"} {
      return [list [microns [$site getWidth]] [microns [$site getHeight]]]
    }
  }
  error "no site $name in the libraries"
}

# The floorplan turns the bottom edge of the tiles and SRAMs towards the
# strip or channel that serves them, so every signal pin must lie on it.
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

# width, height and instance names of a macro master, with its pins and
# its count checked
proc macros_of {master_name count} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name in the libraries"
  }
  require_pins_on_bottom_edge $master
  set names [instances_of $master_name]
  if {[llength $names] != $count} {
    error "[llength $names] instances of $master_name, $count expected"
  }
  return [list [microns [$master getWidth]] [microns [$master getHeight]] $names]
}

# die and tile rows
# The north row of TOP_COLUMNS tiles sets the width: tiles, channels and
# edges, each a whole number of sites, so that every tile's origin is on
# the site grid. The height is exactly the width over the aspect. With a
# width of whole 0.48 um sites and an aspect of 1.6, that is a whole number
# of 0.3 um steps, so it lies on the manufacturing grid. Returns the west
# column's x, the tile pitch, the die's width and height, and the y of the
# south and north rows.
proc initialize_die {site_width row_height tile_width tile_height} {
  # The channels between the north tiles carry a TopMetal1 pair each and
  # the north pins' nets. Their width is the limit, less the site rounding.
  set tile_pitch [snap_down [expr {$tile_width + $::env(TOP_CHANNEL)}] $site_width]
  # The north pins sit right over the channels, so the tile rows keep only
  # this much from the die's edge, rounded up to whole sites, which holds
  # the tiles off the boundary.
  set edge $::env(TOP_EDGE)
  set tiles_x [snap_up $edge $site_width]
  set die_width [expr {2 * $tiles_x + ($::env(TOP_COLUMNS) - 1) * $tile_pitch + $tile_width}]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set die_height [expr {round($die_width * $dbu / $::env(TOP_ASPECT)) / double($dbu)}]
  if {abs($die_width - $::env(TOP_ASPECT) * $die_height) > 0.5 / $dbu} {
    error [format "die of %.3f x %.3f um is not at the aspect %s" $die_width $die_height $::env(TOP_ASPECT)]
  }

  initialize_floorplan -site $::env(PLACE_SITE) \
    -die_area [list 0 0 $die_width $die_height] -core_area [list 0 0 $die_width $die_height]

  set south_tiles_y [snap_up $edge $row_height]
  set north_tiles_y [snap_down [expr {$die_height - $edge - $tile_height}] $row_height]
  return [list $tiles_x $tile_pitch $die_width $die_height $south_tiles_y $north_tiles_y]
}

# west and east x of each channel between the tile columns
proc channel_spans {tiles_x tile_pitch tile_width} {
  set spans {}
  for {set column 1} {$column < $::env(TOP_COLUMNS)} {incr column} {
    lappend spans [list [expr {$tiles_x + ($column - 1) * $tile_pitch + $tile_width}] \
      [expr {$tiles_x + $column * $tile_pitch}]]
  }
  return $spans
}

# SRAM row
# The x of a row's four SRAMs: two from the west end at the west spacing,
# and two to the east end at the east spacing, with the middle gap between
# the halves.
proc sram_row_x {die_width sram_width site_width west_end west_spacing east_spacing east_end middle_gap_min} {
  set west_x [snap_up $west_end $site_width]
  set west_pitch [snap_up [expr {$sram_width + $west_spacing}] $site_width]
  set east_pitch [snap_up [expr {$sram_width + $east_spacing}] $site_width]
  set east_x [snap_down [expr {$die_width - $east_end - $east_pitch - $sram_width}] $site_width]
  set middle_gap [expr {$east_x - $west_x - $west_pitch - $sram_width}]
  if {$middle_gap < $middle_gap_min} {
    error [format "middle gap of the SRAM row is %.2f um, at least %.2f um needed" $middle_gap $middle_gap_min]
  }
  return [list $west_x [expr {$west_x + $west_pitch}] $east_x [expr {$east_x + $east_pitch}]]
}

# west end, west space, middle gap, east space and east end of a row
proc sram_row_gaps {xs sram_width die_width} {
  lassign $xs first second third fourth
  return [list $first [expr {$second - $first - $sram_width}] [expr {$third - $second - $sram_width}] \
    [expr {$fourth - $third - $sram_width}] [expr {$die_width - $fourth - $sram_width}]]
}

proc place_row {macros xs y orientation} {
  foreach macro $macros x $xs {
    place_macro -macro_name $macro -location [list $x $y] -orientation $orientation -exact
  }
}

# placement blockage over a box in um
proc keep_out {west south east north} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  odb::dbBlockage_create $block [expr {round($west * $dbu)}] [expr {round($south * $dbu)}] \
    [expr {round($east * $dbu)}] [expr {round($north * $dbu)}]
}

proc bits_in_order {bus} {
  set bits {}
  set width [llength [get_ports "$bus\[*\]"]]
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits [get_ports "$bus\[$bit\]"]
  }
  return $bits
}

# pins
# AFE pins on the west edge and serializer pins on the east edge, each over
# its stretch {bottom top} and in bit order. The AXI write side and the
# scan inputs go over the first channel between the north tiles, the read
# side with the clocks, resets and the rest of scan over the last.
proc place_top_pins {west_stretch east_stretch channels} {
  set west_pins [concat [bits_in_order afe_data] [get_ports {afe_valid afe_gate}]]
  set east_pins [concat [bits_in_order ser_data] [get_ports {ser_valid ser_first}]]
  set write_pins [get_ports {s_axi_aw* s_axi_w* s_axi_b* scan_in*}]
  set read_pins [get_ports {s_axi_ar* s_axi_r* clk aclk rst_n aresetn scan_en scan_mode scan_out*}]
  set sided [lmap port [concat $west_pins $east_pins $write_pins $read_pins] { get_full_name $port }]
  foreach port [get_ports *] {
    if {[get_full_name $port] ni $sided} {
      error "port [get_full_name $port] has no side"
    }
  }

  # A group of pins keeps to one layer. The 194 AFE pins stand one Metal3
  # track apart (0.42 um), which takes 81 um of the west edge.
  set_io_pin_constraint -pin_names $west_pins -region [format "left:%.2f-%.2f" {*}$west_stretch]
  set_io_pin_constraint -pin_names $east_pins -region [format "right:%.2f-%.2f" {*}$east_stretch]
  set_io_pin_constraint -pin_names $write_pins -region [format "top:%.2f-%.2f" {*}[lindex $channels 0]]
  set_io_pin_constraint -pin_names $read_pins -region [format "top:%.2f-%.2f" {*}[lindex $channels end]]
  set_io_pin_constraint -pin_names $west_pins -group -order
  set_io_pin_constraint -pin_names $east_pins -group -order
  # The grid puts a TopMetal1 pair in each channel, 4 um straps 4 um apart
  # from 4 um west of the channel's centre line, and its via stacks reach
  # down to the rails at the die's edge. That stretch of each channel's
  # edge, with 4 um to either side, is kept free of pins, which would short
  # to them.
  set excluded {}
  foreach span $channels {
    set centre [expr {([lindex $span 0] + [lindex $span 1]) / 2}]
    lappend excluded -exclude [format "top:%.2f-%.2f" [expr {$centre - 8.0}] [expr {$centre + 12.0}]]
  }
  place_pins -hor_layers Metal3 -ver_layers {Metal2 Metal4} -min_distance 1 -min_distance_in_tracks {*}$excluded
}

# summary
# The synthesized cell area counts every flop as its scan twin and grows
# by what the clock tree and the repairs will add. Utilization is that
# area and the SRAMs' over the die less the tiles. The layout's own lines
# stand between the tiles and the utilization.
proc write_summary {path north_tiles south_tiles channel_width srams layout_lines} {
  set db [ord::get_db]
  set block [ord::get_db_block]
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

  set die [$block getDieArea]
  set die_width [microns [$die dx]]
  set die_height [microns [$die dy]]
  set tiles [concat $north_tiles $south_tiles]
  set tile_master [[$block findInst [lindex $tiles 0]] getMaster]
  set tile_width [microns [$tile_master getWidth]]
  set tile_height [microns [$tile_master getHeight]]
  set tile_area [expr {[llength $tiles] * $tile_width * $tile_height}]
  set free_area [expr {$die_width * $die_height - $tile_area}]
  set sram_master [[$block findInst [lindex $srams 0]] getMaster]
  set sram_area [expr {[llength $srams] * [microns [$sram_master getWidth]] * [microns [$sram_master getHeight]]}]

  set summary [open $path w]
  puts $summary [format "synthesized cells, scan   %10.0f um2" $cell_area]
  puts $summary [format "expected after growth     %10.0f um2 (+%.0f%%)" $expected_area [expr {100 * $::env(AREA_GROWTH)}]]
  puts $summary [format "die                       %10.2f x %.2f um, aspect %.3f" \
    $die_width $die_height [expr {$die_width / $die_height}]]
  puts $summary [format "tiles                     %d of %.2f x %.2f um, %d north and %d south, channels %.2f um" \
    [llength $tiles] $tile_width $tile_height [llength $north_tiles] [llength $south_tiles] $channel_width]
  foreach line $layout_lines {
    puts $summary $line
  }
  puts $summary [format "utilization               %10.1f%% expected (cells and SRAMs over %.0f um2)" \
    [expr {100 * ($expected_area + $sram_area) / $free_area}] $free_area]
  close $summary
}
