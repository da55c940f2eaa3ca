# Libraries, wire values and checkpoints shared by the layout stages

set results $::env(RESULTS_DIR)
set reports $::env(RESULTS_DIR)/reports
file mkdir $reports
set stage_start [clock seconds]

# libraries
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}

# A stage that repairs hold reads the fast corner too. Without
# FAST_LIB_FILES the session has one corner, from LIB_FILES.
if {[info exists ::env(FAST_LIB_FILES)] && $::env(FAST_LIB_FILES) ne ""} {
  define_corners slow fast
  foreach lib $::env(LIB_FILES) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
  }
} else {
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
}
set_dont_use $::env(DONT_USE_CELLS)

# the layout tool's own commands, under the flow's names
source $::env(LAYOUT_COMMANDS)

# wire RC
# The platform's values, which sign-off's extraction matches within about 11%.
source $::env(PLATFORM_DIR)/setRC.tcl

# Constraints are read with their messages captured, and any warning (a
# name that matches nothing, above all) stops the stage.
proc read_constraints {} {
  with_output_to_variable messages { read_sdc $::env(SDC_FILE) }
  puts -nonewline $messages
  if {[regexp -nocase -line {^.*warning.*$} $messages line]} {
    error "$::env(SDC_FILE): $line"
  }
}

# Metal1 holds the rails and the cells' pins. The router's share of each
# layer follows the closing notes for IHP at size.
proc routing_layers {} {
  set layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_routing_layers -signal $layers -clock $layers
  foreach {layer share} $::env(ROUTING_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $share
  }
}

# Tracks on the cells' grid, 0.48 um across and 0.42 um up on every thin
# layer, which the platform's own tracks miss.
proc cell_tracks {} {
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
  }
  make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
  make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

proc load_checkpoint {stage} {
  read_db $::results/$stage.odb
  read_constraints
  routing_layers
}

proc save_checkpoint {stage} {
  write_db $::results/$stage.odb
  write_def $::results/$stage.def
  puts "stage $stage: [expr {[clock seconds] - $::stage_start}] s"
}
