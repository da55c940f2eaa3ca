# LEF abstract of the routed top for the chip

read_db $::env(TOP_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set lef_file $::env(LEF_FILE)
write_abstract_lef -bloat_occupied_layers $lef_file.full

proc microns {values} {
  join [lmap value $values { format %.3f [expr {double($value) / $::dbu}] }]
}

# pin windows
# Each signal pin must touch a die edge. On its layer the pin gets a window
# from the edge to the layer's spacing beyond its other three sides, so that
# the chip's wire reaches it from outside and stays clear of the top's own.
set windows {}
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_pins
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set space [$layer getSpacing]
      set left [expr {[$box xMin] - $space}]
      set bottom [expr {[$box yMin] - $space}]
      set right [expr {[$box xMax] + $space}]
      set top [expr {[$box yMax] + $space}]
      if {[$box xMin] == [$die xMin]} {
        set left [$die xMin]
      } elseif {[$box xMax] == [$die xMax]} {
        set right [$die xMax]
      } elseif {[$box yMin] == [$die yMin]} {
        set bottom [$die yMin]
      } elseif {[$box yMax] == [$die yMax]} {
        set top [$die yMax]
      } else {
        error "pin [$bterm getName] on [$layer getName] touches no edge of the die"
      }
      dict lappend windows [$layer getName] [list \
        [expr {max($left, [$die xMin])}] [expr {max($bottom, [$die yMin])}] \
        [expr {min($right, [$die xMax])}] [expr {min($top, [$die yMax])}]]
    }
  }
}

# The die less the windows, as rectangles: the die is cut into columns at
# every window's sides, each column keeps what no window spans, and
# neighbouring columns with the same gaps are joined.
proc cover {windows} {
  set xs [list [$::die xMin] [$::die xMax]]
  foreach window $windows {
    lappend xs [lindex $window 0] [lindex $window 2]
  }
  set xs [lsort -integer -unique $xs]
  set columns {}
  foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
    set spans {}
    foreach window $windows {
      lassign $window window_left bottom window_right top
      if {$window_left <= $left && $window_right >= $right} {
        lappend spans [list $bottom $top]
      }
    }
    set free {}
    set y [$::die yMin]
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span bottom top
      if {$bottom > $y} {
        lappend free [list $y $bottom]
      }
      set y [expr {max($y, $top)}]
    }
    if {$y < [$::die yMax]} {
      lappend free [list $y [$::die yMax]]
    }
    if {[llength $columns] && [lindex $columns end 2] eq $free} {
      lset columns end 1 $right
    } else {
      lappend columns [list $left $right $free]
    }
  }
  set rects {}
  foreach column $columns {
    lassign $column left right free
    foreach gap $free {
      lappend rects [list $left [lindex $gap 0] $right [lindex $gap 1]]
    }
  }
  return $rects
}

# obstructions
# Every layer up to Metal5 is covered but for the pin windows. On TopMetal1
# the straps are the supply pins themselves, so only a strap that is no pin
# would need an obstruction there. TopMetal2 is left free for the chip.
set supply_layer $::env(SUPPLY_LAYER)
set obstruction "  OBS\n"
foreach layer $::env(OBSTRUCTION_LAYERS) {
  set rects [cover [expr {[dict exists $windows $layer] ? [dict get $windows $layer] : {}}]]
  append obstruction "    LAYER $layer ;\n"
  foreach rect $rects {
    append obstruction "      RECT [microns $rect] ;\n"
  }
  puts "obstruction on $layer: [llength $rects] rectangles"
}

# supply pins
set supply_pins {}
set pin_boxes {}
foreach bterm [$block getBTerms] {
  set use [$bterm getSigType]
  if {$use ni {POWER GROUND}} {
    continue
  }
  set text "  PIN [$bterm getName]\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER $supply_layer ;\n"
  set count 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne $supply_layer} {
        continue
      }
      append text "        RECT [microns [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]] ;\n"
      lappend pin_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      incr count
    }
  }
  if {!$count} {
    error "supply pin [$bterm getName] has no shape on $supply_layer"
  }
  append text "    END\n  END [$bterm getName]\n"
  dict set supply_pins [$bterm getName] $text
  puts "supply pin [$bterm getName]: $count shapes on $supply_layer"
}

set straps {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $supply_layer} {
        continue
      }
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {$rect ni $pin_boxes} {
        lappend straps $rect
      }
    }
  }
}
if {[llength $straps]} {
  append obstruction "    LAYER $supply_layer ;\n"
  foreach rect $straps {
    append obstruction "      RECT [microns $rect] ;\n"
  }
}
puts "obstruction on $supply_layer: [llength $straps] straps that are no pin"
append obstruction "  END\n"

# abstract with the new supply pins and obstructions
set file [open $lef_file.full]
set text [read $file]
close $file
dict for {name pin} $supply_pins {
  if {![regsub "  PIN [string map {[ \\[ ] \\]} $name]\n.*?\n  END $name\n" $text $pin text]} {
    error "no pin $name in the written abstract"
  }
}
if {![regsub {  OBS\n.*?\n  END\n} $text $obstruction text]} {
  error "no obstruction section in the written abstract"
}
set file [open $lef_file w]
puts -nonewline $file $text
close $file
file delete $lef_file.full
puts "abstract: $signal_pins signal pins, [dict size $supply_pins] supply pins, die [microns [list [$die dx] [$die dy]]] um"
