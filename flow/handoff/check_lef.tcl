# The top's LEF abstract read as the chip reads it, against the routed DEF

source [file join [file dirname [info script]] names.tcl]

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
set die [$block getDieArea]

# Any warning on the abstract fails the check. Its messages are caught by
# hand, because with_output_to_variable drops the errors of its commands.
sta::redirect_string_begin
set failed [catch { read_lef $::env(BLOCK_LEF) } result]
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {$failed} {
  error "$::env(BLOCK_LEF): $result"
}
if {[regexp -nocase -line {^.*(warning|error).*$} $messages line]} {
  error "$::env(BLOCK_LEF): $line"
}
set master [[ord::get_db] findMaster $::env(DESIGN_NAME)]
if {$master eq "NULL"} {
  error "$::env(BLOCK_LEF) holds no macro $::env(DESIGN_NAME)"
}

set faults {}
proc fault {text} {
  lappend ::faults $text
}

# module names
foreach path [concat $::env(BLOCK_LEF) $::env(VIEW_LIBS) $::env(NETLIST)] {
  set words [module_names $path]
  if {[llength $words]} {
    fault "$path still names [join $words {, }]"
  }
}

# outline
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
  fault "macro size [$master getWidth] x [$master getHeight] against the die's [$die dx] x [$die dy]"
}

# obstructions
set supply_layer $::env(SUPPLY_LAYER)
set obstructions {}
foreach box [$master getObstructions] {
  dict lappend obstructions [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach layer $::env(OBSTRUCTION_LAYERS) {
  if {![dict exists $obstructions $layer]} {
    fault "no obstruction on $layer"
  }
}
foreach layer [dict keys $obstructions] {
  if {$layer ni $::env(OBSTRUCTION_LAYERS) && $layer ne $supply_layer} {
    fault "obstruction on $layer, above the top's layers"
  }
}

proc overlaps {rect others} {
  lassign $rect left bottom right top
  foreach other $others {
    lassign $other other_left other_bottom other_right other_top
    if {$left < $other_right && $other_left < $right && $bottom < $other_top && $other_bottom < $top} {
      return 1
    }
  }
  return 0
}

# pins
# Signal pins match the DEF's on layer and shape, touch an edge and lie in
# no obstruction of their layer. Supply pins lie on their layer alone.
set bterms {}
foreach bterm [$block getBTerms] {
  dict set bterms [$bterm getName] $bterm
}
set signal_pins 0
set supply_shapes 0
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {![dict exists $bterms $name]} {
    fault "pin $name is not in the DEF"
    continue
  }
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set expected {}
  foreach bpin [[dict get $bterms $name] getBPins] {
    foreach box [$bpin getBoxes] {
      lappend expected [list [[$box getTechLayer] getName] \
        [expr {[$box xMin] - [$die xMin]}] [expr {[$box yMin] - [$die yMin]}] \
        [expr {[$box xMax] - [$die xMin]}] [expr {[$box yMax] - [$die yMin]}]]
    }
  }

  if {[$mterm getSigType] in {POWER GROUND}} {
    set wanted [lsearch -all -inline -index 0 $expected $supply_layer]
    if {[lsort $shapes] ne [lsort $wanted]} {
      fault "supply pin $name: [llength $shapes] shapes against [llength $wanted] on $supply_layer in the DEF"
    }
    incr supply_shapes [llength $shapes]
    continue
  }

  incr signal_pins
  if {[lsort $shapes] ne [lsort $expected]} {
    fault "pin $name differs from the DEF: $shapes against $expected"
    continue
  }
  foreach shape $shapes {
    set rect [lrange $shape 1 end]
    lassign $rect left bottom right top
    if {$left != 0 && $bottom != 0 && $right != [$die dx] && $top != [$die dy]} {
      fault "pin $name touches no edge"
    }
    set layer [lindex $shape 0]
    if {[dict exists $obstructions $layer] && [overlaps $rect [dict get $obstructions $layer]]} {
      fault "pin $name lies in an obstruction on $layer"
    }
  }
}
dict for {name bterm} $bterms {
  if {[$master findMTerm $name] eq "NULL"} {
    fault "DEF pin $name is missing from the abstract"
  }
}

# layers left to the chip
foreach layer $::env(FREE_LAYERS) {
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq $layer} {
          fault "pin [$mterm getName] has a shape on $layer"
        }
      }
    }
  }
}

# timing views and netlist
# Each timing view and the netlist's module have the abstract's signal pins,
# each with the same direction.
set abstract {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    dict set abstract [$mterm getName] [string tolower [$mterm getIoType]]
  }
}
proc compare_pins {what pins} {
  dict for {name direction} $::abstract {
    if {![dict exists $pins $name]} {
      fault "$what has no pin $name"
    } elseif {[dict get $pins $name] ne $direction} {
      fault "$what: $name is [dict get $pins $name], the abstract's is $direction"
    }
  }
  foreach name [dict keys $pins] {
    if {![dict exists $::abstract $name]} {
      fault "$what has the pin $name, which the abstract lacks"
    }
  }
}

# The two modes' views hold different arcs, which OpenSTA reports (STA-1111)
# when it reads both into one session. The port timing check reads each
# view alone.
foreach lib $::env(VIEW_LIBS) {
  sta::redirect_string_begin
  set failed [catch { read_liberty $lib } result]
  set messages [sta::redirect_string_end]
  if {$failed} {
    fault "$lib: $result"
    continue
  }
  foreach line [split $messages \n] {
    if {[regexp -nocase {warning|error} $line] && ![regexp {STA-1111} $line]} {
      fault "$lib: $line"
    }
  }
  set library [file rootname [file tail $lib]]
  set pins {}
  foreach pin [get_lib_pins -quiet $library/$::env(DESIGN_NAME)/*] {
    set name [get_name $pin]
    if {[string first \[ $name] < 0 && [llength [get_lib_pins -quiet "$library/$::env(DESIGN_NAME)/$name\[*\]"]]} {
      continue
    }
    dict set pins $name [get_property $pin direction]
  }
  compare_pins [file tail $lib] $pins
}

set file [open $::env(NETLIST)]
set text [read $file]
close $file
set start [string first "module $::env(DESIGN_NAME) (" $text]
set end [string first "\nendmodule" $text $start]
if {$start < 0 || $end < 0} {
  fault "no module $::env(DESIGN_NAME) in $::env(NETLIST)"
} else {
  set pins {}
  foreach line [split [string range $text $start $end] \n] {
    if {[regexp {^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(\S+)\s*;} $line -> direction range high low name]} {
      if {$range eq ""} {
        dict set pins $name $direction
        continue
      }
      for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
        dict set pins "$name\[$bit\]" $direction
      }
    }
  }
  compare_pins [file tail $::env(NETLIST)] $pins
}

foreach text $faults {
  puts "fault: $text"
}
if {[llength $faults]} {
  error "HANDOFF LEF FAIL: [llength $faults] faults"
}
puts "HANDOFF LEF PASS: $signal_pins signal pins as in the DEF, [llength $::env(VIEW_LIBS)] timing views and the netlist,\
  $supply_shapes supply shapes on $supply_layer, obstructions on [lsort [dict keys $obstructions]], nothing on $::env(FREE_LAYERS)"
