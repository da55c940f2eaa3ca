# Timing view of the routed top at one corner, with only that corner loaded

read_db $::env(TOP_DB)
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
with_output_to_variable messages { read_spef $::env(SPEF_FILE) }
puts -nonewline $messages
if {[regexp -nocase -line {^.*warning.*$} $messages line]} {
  error "$::env(SPEF_FILE): $line"
}

# constraints
# The clock trees are built, so the port budgets are taken from the
# propagated clock arrival at the registers.
set clock_tree_built 1
with_output_to_variable messages { read_sdc $::env(SDC_FILE) }
puts -nonewline $messages
if {[regexp -nocase -line {^.*warning.*$} $messages line]} {
  error "$::env(SDC_FILE): $line"
}

# port drivers
# The model would count the buffer that the constraints put on every input
# into each arc, the clock ports' included, and the chip drives these pins
# with cells of its own. The constraints are written out as read, and read
# again without their set_driving_cell lines into a mode that starts empty.
set work $::env(WORK_DIR)
set read_file $work/$::env(DESIGN_NAME)_$::env(CORNER)_read.sdc
set view_file $work/$::env(DESIGN_NAME)_$::env(CORNER)_view.sdc
write_sdc $read_file
set drivers 0
set kept 0
set in [open $read_file]
set out [open $view_file w]
while {[gets $in line] >= 0} {
  if {[string match set_driving_cell* $line]} {
    incr drivers
  } else {
    puts $out $line
    incr kept
  }
}
close $in
close $out
puts "driving cells removed from the constraints: $drivers"

if {$drivers} {
  set_mode view
  read_sdc $view_file
  write_sdc $work/$::env(DESIGN_NAME)_$::env(CORNER)_check.sdc
  set file [open $work/$::env(DESIGN_NAME)_$::env(CORNER)_check.sdc]
  set lines [split [string trimright [read $file] \n] \n]
  close $file
  if {[llength $lines] != $kept || [llength [lsearch -all $lines set_driving_cell*]]} {
    error "the constraints read again differ from those written without the drivers"
  }
}

set views $::env(VIEW_DIR)
write_timing_model -library_name $::env(DESIGN_NAME)_$::env(CORNER) $views/$::env(DESIGN_NAME)_$::env(CORNER).lib

# clock-to-output of the session
# Written for the view check, with the derates off, because the model's
# arcs are written without them.
unset_timing_derate
set arrivals [open $work/$::env(DESIGN_NAME)_$::env(CORNER).arrivals w]
foreach port $::env(CHECK_PORTS) {
  set path [lindex [find_timing_paths -to [get_ports $port] -path_delay max] 0]
  set arrival [get_property [lindex [get_property $path points] end] arrival]
  puts $arrivals "$port $arrival"
  puts "clock-to-output at $::env(CORNER): $port [format %.3f $arrival] ns"
}
close $arrivals
