# Pin access of an ECO's cells beside held wires, for ECO 2's recovery

# The layout's clock and reset tree nets, the margins and the bins
proc access_setup {trees_file} {
  set ::trees {}
  set file [open $trees_file]
  foreach name [split [string trim [read $file]] \n] {
    dict set ::trees [string trim $name] 1
  }
  close $file
  set units [$::block getDbUnitsPerMicron]
  set ::margin [expr {round($::env(ACCESS_MARGIN) * $units)}]
  set ::clock_margin [expr {round($::env(ACCESS_CLOCK_MARGIN) * $units)}]
  set ::bin [expr {20 * $units}]
  index_clock_wires
}

proc is_tree {net} {
  expr {[$net getSigType] eq "CLOCK" || [dict exists $::trees [string map {\\ ""} [$net getName]]]}
}

proc wire_boxes {net script} {
  set shapes [odb::new_dbWireShapeItr]
  set shape [odb::new_dbShape]
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set layer [[$via getBottomLayer] getName]
    } else {
      set layer [[$shape getTechLayer] getName]
    }
    set box [$shape getBox]
    uplevel 1 [list set layer $layer]
    uplevel 1 [list set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    uplevel 1 $script
  }
  odb::delete_dbShape $shape
  odb::delete_dbWireShapeItr $shapes
}

# clock wires on the pin layers and the one above, in bins
proc index_clock_wires {} {
  array unset ::clock_shapes
  set layers [concat $::env(PIN_LAYERS) Metal3]
  foreach net [$::block getNets] {
    if {[$net getWire] eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    wire_boxes $net {
      if {$layer in $layers} {
        lassign $rect x0 y0 x1 y1
        for {set x [expr {$x0 / $::bin}]} {$x <= $x1 / $::bin} {incr x} {
          for {set y [expr {$y0 / $::bin}]} {$y <= $y1 / $::bin} {incr y} {
            lappend ::clock_shapes($x,$y) $rect
          }
        }
      }
    }
  }
}

# A pin of the net within the clock margin of a clock wire
proc near_clock {net} {
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set x0 [expr {[$box xMin] - $::clock_margin}]
    set y0 [expr {[$box yMin] - $::clock_margin}]
    set x1 [expr {[$box xMax] + $::clock_margin}]
    set y1 [expr {[$box yMax] + $::clock_margin}]
    for {set x [expr {$x0 / $::bin}]} {$x <= $x1 / $::bin} {incr x} {
      for {set y [expr {$y0 / $::bin}]} {$y <= $y1 / $::bin} {incr y} {
        if {![info exists ::clock_shapes($x,$y)]} {
          continue
        }
        foreach rect $::clock_shapes($x,$y) {
          lassign $rect rx0 ry0 rx1 ry1
          if {$x0 < $rx1 && $rx0 < $x1 && $y0 < $ry1 && $ry0 < $y1} {
            return 1
          }
        }
      }
    }
  }
  return 0
}

# the signal pins of the named cells, in bins, each grown by the clock margin
proc index_pins {cells} {
  array unset ::pins
  foreach name $cells {
    foreach iterm [[find_inst $name] getITerms] {
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} {
        continue
      }
      set box [$iterm getBBox]
      set pin [list [expr {[$box xMin] - $::clock_margin}] [expr {[$box yMin] - $::clock_margin}] \
        [expr {[$box xMax] + $::clock_margin}] [expr {[$box yMax] + $::clock_margin}] $name [[$iterm getNet] getName]]
      for {set x [expr {[lindex $pin 0] / $::bin}]} {$x <= [lindex $pin 2] / $::bin} {incr x} {
        for {set y [expr {[lindex $pin 1] / $::bin}]} {$y <= [lindex $pin 3] / $::bin} {incr y} {
          lappend ::pins($x,$y) $pin
        }
      }
    }
  }
}

# Cells of the index with a pin near the net's wire on the pin layers: a
# clock or reset tree wire within the clock margin, any other within the
# margin.
proc cells_near {net} {
  set found {}
  set reach [expr {[is_tree $net] ? 0 : $::clock_margin - $::margin}]
  wire_boxes $net {
    if {$layer ni $::env(PIN_LAYERS)} {
      continue
    }
    lassign $rect x0 y0 x1 y1
    for {set x [expr {$x0 / $::bin}]} {$x <= $x1 / $::bin} {incr x} {
      for {set y [expr {$y0 / $::bin}]} {$y <= $y1 / $::bin} {incr y} {
        if {![info exists ::pins($x,$y)]} {
          continue
        }
        foreach pin $::pins($x,$y) {
          lassign $pin px0 py0 px1 py1 cell pin_net
          if {$pin_net ne [$net getName] && $x0 < $px1 - $reach && $px0 + $reach < $x1 && $y0 < $py1 - $reach && $py0 + $reach < $y1} {
            lappend found $cell
          }
        }
      }
    }
  }
  return [lsort -unique $found]
}
