# Timing view of a routed level at one corner and mode, with only that corner loaded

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
# propagated clock arrival at the registers. The tiles' views keep their
# scan enable's arcs, so the case analysis on it stops at their pins with a
# warning (STA-3793), which is expected.
set clock_tree_built 1
with_output_to_variable messages { read_sdc $::env(SDC_FILE) }
puts -nonewline $messages
foreach line [split $messages \n] {
  if {[regexp -nocase {warning} $line] && ![regexp {STA-3793} $line]} {
    error "$::env(SDC_FILE): $line"
  }
}

# The constraints as read, with every port budget resolved to a reference
# pin, are what the chip gets for this mode and corner.
set name $::env(DESIGN_NAME)_$::env(MODE)_$::env(CORNER)
set work $::env(WORK_DIR)
write_sdc $work/${name}_read.sdc

# The port budgets count from each clock's mean arrival at its registers.
foreach clock [all_clocks] {
  puts [format "figure: clock arrival %s %s %s %s mean %.3f ns" $::env(DESIGN_NAME) $::env(MODE) $::env(CORNER) \
    [get_name $clock] [mean_clock_arrival [get_name $clock]]]
}

proc commands {path} {
  set file [open $path]
  set text [read $file]
  close $file
  set commands {}
  foreach command [split [string map [list "\\\n" ""] $text] \n] {
    if {[string trim $command] ne "" && ![string match #* $command]} {
      lappend commands $command
    }
  }
  return $commands
}

proc write_commands {path commands} {
  set file [open $path w]
  puts $file [join $commands \n]
  close $file
}

# view constraints
# Three kinds of command are left out of the session that writes the model.
# The input drivers would count a buffer of ours into each arc, the clock
# ports' included, where the chip drives these pins with its own cells. The
# derates would be counted again by the chip's own. The case analysis on
# the scan enable would take its arcs out of the model, although the chip
# switches it between shift and capture in test.
set free_ports $::env(VIEW_FREE_PORTS)
set view {}
set dropped {}
foreach command [commands $work/${name}_read.sdc] {
  regexp {^\s*(\S+)} $command -> kind
  if {$kind in {set_driving_cell set_timing_derate}} {
    dict incr dropped $kind
  } elseif {$kind eq "set_case_analysis" && [regexp {get_ports \{?([^\s\}\]]+)} $command -> port] && $port in $free_ports} {
    dict incr dropped "$kind on $port"
  } else {
    lappend view $command
  }
}
foreach port $free_ports {
  if {![dict exists $dropped "set_case_analysis on $port"]} {
    error "no case analysis on $port to leave out of the view"
  }
}
write_commands $work/${name}_view.sdc $view
puts "left out of the view's constraints: [join [lmap {kind count} $dropped { string cat "$count $kind" }] {, }]"

set_mode view
read_sdc $work/${name}_view.sdc
write_sdc $work/${name}_check.sdc
if {[llength [commands $work/${name}_check.sdc]] != [llength $view]} {
  error "the view's constraints read again differ from those written"
}
write_timing_model -library_name $name $::env(VIEW_DIR)/$name.lib

# The port check times the model and the flat layout with the same clocks,
# case analysis, false paths and loads, and ideal port delays of its own.
set compare {}
foreach command $view {
  regexp {^\s*(\S+)} $command -> kind
  if {$kind ni {current_design set_input_delay set_output_delay set_max_delay set_min_delay set_clock_uncertainty}} {
    lappend compare $command
  }
}
write_commands $work/${name}_compare.sdc $compare
puts "view $name written"
