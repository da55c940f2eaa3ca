# Tile views for the top: one corner's timing model per session, and the LEF

source $::env(FLOW_DIR)/common.tcl
set clock_tree_built 1
load_checkpoint $::env(VIEW_STAGE)
set_extraction_rules_file $::env(RCX_RULES)
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)

# Shift is off in the functional constraints, which hides no arc: the scan
# flops check SCD whatever scan_en holds, so scan_in and scan_out keep their
# arcs in the model.
set views $results/views
file mkdir $views
write_timing_model -library_name $::env(DESIGN_NAME)_$::env(CORNER) $views/$::env(DESIGN_NAME)_$::env(CORNER).lib

# abstract
# Written once, in the slow corner's session. The obstruction covers the
# whole die on the signal layers, and Metal5 holds only the supply pins.
# On the pins' layer it leaves each pin a window of the layer's spacing on
# three sides, open to the die's edge, so that the top reaches the pin from
# outside while its wires stay clear of the tile's own.
if {$::env(CORNER) eq $::env(LEF_CORNER)} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef.full
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set windows {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        set space [[$box getTechLayer] getSpacing]
        dict lappend windows $layer [list [expr {[$box xMin] - $space}] [$die yMin] \
          [expr {[$box xMax] + $space}] [expr {[$box yMax] + $space}]]
      }
    }
  }
  proc microns {values} {
    join [lmap value $values { format %.3f [expr {double($value) / $::dbu}] }]
  }

  set obstruction "  OBS\n"
  foreach layer $::env(OBSTRUCTION_LAYERS) {
    append obstruction "    LAYER $layer ;\n"
    if {![dict exists $windows $layer]} {
      append obstruction "      RECT [microns [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]] ;\n"
      continue
    }
    # Above the windows the layer is covered whole; along the edge below,
    # the gaps between neighbouring windows are covered.
    set cut [tcl::mathfunc::max {*}[lmap window [dict get $windows $layer] { lindex $window 3 }]]
    append obstruction "      RECT [microns [list [$die xMin] $cut [$die xMax] [$die yMax]]] ;\n"
    set x [$die xMin]
    foreach window [lsort -integer -index 0 [dict get $windows $layer]] {
      lassign $window left bottom right top
      if {[lindex $window 1] != [$die yMin]} {
        error "pin window on $layer does not reach the die's edge"
      }
      if {$left > $x} {
        append obstruction "      RECT [microns [list $x [$die yMin] $left $cut]] ;\n"
      }
      set x [expr {max($x, $right)}]
      if {$top < $cut} {
        append obstruction "      RECT [microns [list $left $top $right $cut]] ;\n"
      }
    }
    if {$x < [$die xMax]} {
      append obstruction "      RECT [microns [list $x [$die yMin] [$die xMax] $cut]] ;\n"
    }
  }
  append obstruction "  END\n"

  set file [open $views/$::env(DESIGN_NAME).lef.full]
  set text [read $file]
  close $file
  if {![regsub {  OBS\n.*?\n  END\n} $text $obstruction text]} {
    error "no obstruction section in the written abstract"
  }

  # The top mirrors the tile both ways (MY, MX, R180)
  if {![regsub {(\n  CLASS BLOCK ;\n)} $text "\\1  SYMMETRY X Y ;\n" text]} {
    error "no CLASS BLOCK line in the written abstract"
  }
  set file [open $views/$::env(DESIGN_NAME).lef w]
  puts -nonewline $file $text
  close $file
  file delete $views/$::env(DESIGN_NAME).lef.full
}
