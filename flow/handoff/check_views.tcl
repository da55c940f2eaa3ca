# The top's timing views read as the chip reads them, one corner each

set cell $::env(DESIGN_NAME)
set corners $::env(CORNERS)
define_corners {*}$corners

# views
# Messages are caught around each read by hand, because OpenSTA's
# with_output_to_variable runs its commands in a scope of its own and drops
# their errors.
foreach corner $corners {
  sta::redirect_string_begin
  set failed [catch { read_liberty -corner $corner $::env(VIEW_DIR)/${cell}_$corner.lib } result]
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  if {$failed} {
    error "${cell}_$corner.lib: $result"
  }
  if {[regexp -nocase -line {^.*(warning|error).*$} $messages line]} {
    error "${cell}_$corner.lib: $line"
  }
  if {[get_lib_cells -quiet ${cell}_$corner/$cell] eq ""} {
    error "${cell}_$corner.lib holds no cell $cell"
  }
}

# probe
# A wrapper with the view as its only instance, its clocks and the checked
# ports brought out, so that each port's clock-to-output is timed.
set widths {}
foreach pin [get_lib_pins ${cell}_[lindex $corners 0]/$cell/*] {
  if {[regexp {^(\w+)\[(\d+)\]$} [get_name $pin] -> bus bit]} {
    dict set widths $bus [expr {max($bit + 1, [dict exists $widths $bus] ? [dict get $widths $bus] : 0)}]
  }
}
set buses {}
foreach port $::env(CHECK_PORTS) {
  if {[regexp {^(\w+)\[\d+\]$} $port -> bus]} {
    dict set buses $bus "\[[expr {[dict get $widths $bus] - 1}]:0\] "
  } else {
    dict set buses $port ""
  }
}
set clocks [dict keys $::env(CHECK_CLOCKS)]
set probe $::env(WORK_DIR)/${cell}_probe.v
set file [open $probe w]
puts $file "module ${cell}_probe ([join [concat $clocks [dict keys $buses]] {, }]);"
foreach clock $clocks {
  puts $file "  input $clock;"
}
dict for {bus range} $buses {
  puts $file "  output $range$bus;"
}
set connections [lmap name [concat $clocks [dict keys $buses]] { string cat ".$name" "($name)" }]
puts $file "  $cell u_view ([join $connections {, }]);"
puts $file "endmodule"
close $file

read_verilog $probe
link_design ${cell}_probe
dict for {clock period} $::env(CHECK_CLOCKS) {
  create_clock -name $clock -period $period [get_ports $clock]
}
set_propagated_clock [all_clocks]
set_load $::env(CHECK_LOAD) [all_outputs]

# clock-to-output by corner
# Each must equal the session's own within the tolerance, and fall from the
# slow corner to the fast one, so a view that carries another corner's
# figures fails both.
set faults {}
foreach port $::env(CHECK_PORTS) {
  set_output_delay 0 -clock [lindex $clocks 0] [get_ports $port]
}
set tolerance $::env(CHECK_TOLERANCE)
set previous {}
foreach corner $corners {
  set expected {}
  set file [open $::env(ARRIVAL_DIR)/${cell}_$corner.arrivals]
  foreach {port arrival} [read $file] {
    dict set expected $port $arrival
  }
  close $file

  set line "$corner:"
  foreach port $::env(CHECK_PORTS) {
    set path [lindex [find_timing_paths -corner $corner -to [get_ports $port] -path_delay max] 0]
    if {$path eq ""} {
      error "no path to $port at $corner"
    }
    set delay [get_property [lindex [get_property $path points] end] arrival]
    set session [dict get $expected $port]
    append line [format " %s %.3f ns (session %.3f)" $port $delay $session]
    if {abs($delay - $session) > $tolerance * $session} {
      lappend faults [format "%s at %s: %.3f ns in the view against %.3f in its session" $port $corner $delay $session]
    }
    if {[dict exists $previous $port] && $delay >= [dict get $previous $port]} {
      lappend faults [format "%s at %s: %.3f ns, no faster than the corner before" $port $corner $delay]
    }
    dict set previous $port $delay
  }
  puts $line
}

foreach text $faults {
  puts "fault: $text"
}
if {[llength $faults]} {
  error "HANDOFF VIEWS FAIL: [llength $faults] faults"
}
puts "HANDOFF VIEWS PASS: [llength $corners] views read, clock-to-output of $::env(CHECK_PORTS) within [expr {100 * $tolerance}]% of each session"
