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

proc bits_in_order {bus} {
  set bits {}
  set width [llength [get_ports "$bus\[*\]"]]
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits [get_ports "$bus\[$bit\]"]
  }
  return $bits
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
