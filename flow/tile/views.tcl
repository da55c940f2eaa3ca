# Tile views for the top: one corner's timing model per session, and the LEF

source $::env(FLOW_DIR)/common.tcl
load_checkpoint $::env(VIEW_STAGE)
estimate_parasitics -placement

set views $results/views
file mkdir $views
write_timing_model -library_name $::env(DESIGN_NAME)_$::env(CORNER) $views/$::env(DESIGN_NAME)_$::env(CORNER).lib

# abstract
# Written once, in the slow corner's session. The obstruction covers the
# whole die on the signal layers, and Metal5 holds only the supply pins.
if {$::env(CORNER) eq $::env(LEF_CORNER)} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef.full
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [format "%.3f %.3f %.3f %.3f" [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
    [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
  set obstruction "  OBS\n"
  foreach layer $::env(OBSTRUCTION_LAYERS) {
    append obstruction "    LAYER $layer ;\n      RECT $box ;\n"
  }
  append obstruction "  END\n"
  set file [open $views/$::env(DESIGN_NAME).lef.full]
  set text [read $file]
  close $file
  if {![regsub {  OBS\n.*?\n  END\n} $text $obstruction text]} {
    error "no obstruction section in the written abstract"
  }
  set file [open $views/$::env(DESIGN_NAME).lef w]
  puts -nonewline $file $text
  close $file
  file delete $views/$::env(DESIGN_NAME).lef.full
}
