# Port timing of the block at one corner and mode, flat or from its timing view

source [file join [file dirname [info script]] names.tcl]

set cell $::env(DESIGN_NAME)
set corner $::env(CORNER)
set mode $::env(MODE)
set source $::env(SOURCE)

proc fail {text} {
  puts "HANDOFF TIMING FAIL: $text"
  exit 1
}

# Messages are caught around each read by hand, because
# with_output_to_variable runs its commands in a scope of its own and drops
# their errors.
proc read_quietly {what script} {
  sta::redirect_string_begin
  set failed [catch { uplevel #0 $script } result]
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  if {$failed} {
    fail "$what: $result"
  }
  if {[regexp -nocase -line {^.*(warning|error).*$} $messages line]} {
    fail "$what: $line"
  }
}

# module names
set paths $::env(LIB_FILES)
foreach name {NETLIST SPEF_FILE BLOCK_NETLIST BLOCK_SPEF_FILE} {
  if {$source eq "flat" && [info exists ::env($name)]} {
    lappend paths $::env($name)
  }
}
set left 0
foreach path $paths {
  set words [module_names $path]
  if {[llength $words]} {
    puts "fault: $path still names [join $words {, }]"
    incr left
  }
}
if {$left} {
  fail "$cell $mode $corner, module names left in $left files"
}

foreach lib $::env(LIB_FILES) {
  read_quietly $lib [list read_liberty $lib]
}

if {$source eq "flat"} {
  # flat design
  # At the top every tile comes from its own netlist and parasitics, so
  # that paths through the tiles are timed on their cells, not on the
  # tile's view.
  set blocks {}
  if {[info exists ::env(BLOCK)]} {
    read_quietly $::env(BLOCK_NETLIST) [list read_verilog $::env(BLOCK_NETLIST)]
  }
  read_quietly $::env(NETLIST) [list read_verilog $::env(NETLIST)]
  read_quietly "link of $cell" [list link_design $cell]
  read_quietly $::env(SPEF_FILE) [list read_spef $::env(SPEF_FILE)]
  if {[info exists ::env(BLOCK)]} {
    set blocks [get_cells -filter "ref_name == $::env(BLOCK)" *]
    if {![llength $blocks]} {
      fail "no instance of $::env(BLOCK) in $::env(NETLIST)"
    }
  }
  foreach block $blocks {
    if {![get_property $block is_hierarchical]} {
      fail "[get_full_name $block] is linked as a cell, not from its netlist"
    }
    read_quietly "$::env(BLOCK_SPEF_FILE) on [get_full_name $block]" \
      [list read_spef -path [get_full_name $block] $::env(BLOCK_SPEF_FILE)]
  }

  # Every driver that has loads, in the top and in every tile, must have
  # parasitics.
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  if {[regexp {Found (\d+) unannotated drivers} $annotation -> count]} {
    foreach line [lrange [split $annotation \n] 1 end] {
      set name [string trim $line]
      if {[string match Found* $name]} {
        break
      }
      if {$name eq ""} {
        continue
      }
      set driver [expr {[string first / $name] >= 0 ? [get_pins -quiet $name] : [get_ports -quiet $name]}]
      if {![llength $driver]} {
        fail "unread driver $name in the annotation report"
      }
      if {[llength [get_fanout -from $driver -pin_levels 1]] > 1} {
        fail "driver $name has loads and no parasitics"
      }
    }
  } elseif {![regexp {Found 0 unannotated drivers} $annotation]} {
    fail "unread annotation report"
  }
} else {
  # probe
  # A wrapper with the view as its only instance and every port brought
  # out under its own name.
  set lib [get_libs -quiet ${cell}_${mode}_$corner]
  if {$lib eq "" || [get_lib_cells -quiet ${cell}_${mode}_$corner/$cell] eq ""} {
    fail "no cell $cell in a library ${cell}_${mode}_$corner"
  }
  set widths {}
  foreach pin [get_lib_pins ${cell}_${mode}_$corner/$cell/*] {
    set name [get_name $pin]
    set direction [get_property $pin direction]
    if {$direction ni {input output}} {
      fail "pin $name of the view is $direction"
    }
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
      set width [expr {$bit + 1}]
      if {[dict exists $widths $bus]} {
        set width [expr {max($width, [lindex [dict get $widths $bus] 1])}]
      }
      dict set widths $bus [list $direction $width]
    } elseif {![llength [get_lib_pins -quiet "${cell}_${mode}_$corner/$cell/$name\[*\]"]]} {
      dict set widths $name [list $direction 0]
    }
  }
  set probe $::env(WORK_DIR)/${cell}_${mode}_${corner}_probe.v
  set file [open $probe w]
  puts $file "module ${cell}_probe ([join [dict keys $widths] {, }]);"
  dict for {name shape} $widths {
    lassign $shape direction width
    puts $file "  $direction [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]$name;"
  }
  puts $file "  $cell u_view ([join [lmap name [dict keys $widths] { string cat ".$name" "($name)" }] {, }]);"
  puts $file "endmodule"
  close $file
  read_quietly $probe [list read_verilog $probe]
  read_quietly "link of the probe" [list link_design ${cell}_probe]
}

# constraints
# The same in both sessions: the clocks, case analysis, false paths and
# loads of the session that wrote the view, with ideal inputs, no derate
# and no uncertainty. Every data input is launched and every output
# captured at time 0 of each clock, so each port is timed against every
# clock that it meets.
read_quietly $::env(COMPARE_SDC) [list read_sdc $::env(COMPARE_SDC)]
set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
set inputs [lmap port [all_inputs] { expr {[get_full_name $port] in $clock_ports ? [continue] : $port} }]
set add {}
foreach clock [all_clocks] {
  set_input_delay 0 -clock $clock {*}$add $inputs
  set_output_delay 0 -clock $clock {*}$add [all_outputs]
  set add -add_delay
}

# port table
# Setup and hold slack through each input, and the latest and earliest
# arrival at each output. A port that is tied, or an input that drives
# nothing, gets none.
proc figure {port property pick} {
  set pin [sta::get_port_pin $port]
  if {$pin eq "" || [sta::pin_sim_logic_value $pin] in {0 1}} {
    return ""
  }
  set values {}
  foreach edge {rise fall} {
    set value [get_property $pin ${property}_$edge]
    if {$value ne "" && abs($value) < 1e6} {
      lappend values $value
    }
  }
  if {![llength $values]} {
    return ""
  }
  format %.4f [tcl::mathfunc::$pick {*}$values]
}
set table {}
foreach port $inputs {
  if {[llength [get_fanout -from $port -pin_levels 1]] < 2} {
    continue
  }
  foreach {kind property} {setup slack_max hold slack_min} {
    set value [figure $port $property min]
    if {$value ne ""} {
      dict set table [get_full_name $port] $kind $value
    }
  }
}
foreach port [all_outputs] {
  foreach {kind property pick} {latest arrival_max max earliest arrival_min min} {
    set value [figure $port $property $pick]
    if {$value ne ""} {
      dict set table [get_full_name $port] $kind $value
    }
  }
}
set file [open $::env(TABLE) w]
dict for {name figures} $table {
  puts $file [list $name $figures]
}
close $file
puts "$source $mode $corner: [dict size $table] ports timed, written to $::env(TABLE)"

if {$source eq "flat"} {
  puts "HANDOFF TIMING FLAT: $mode $corner"
  exit 0
}

# clock-to-output of each interface from the view
foreach {group patterns} $::env(PORT_GROUPS) {
  set latest {}
  set earliest {}
  foreach port [get_ports -quiet $patterns] {
    set name [get_full_name $port]
    if {[dict exists $table $name latest]} {
      lappend latest [dict get $table $name latest]
      lappend earliest [dict get $table $name earliest]
    }
  }
  if {[llength $latest]} {
    puts [format "figure: clock-to-output %s %s %s %s latest %.3f earliest %.3f ns" $cell $mode $corner $group \
      [tcl::mathfunc::max {*}$latest] [tcl::mathfunc::min {*}$earliest]]
  }
}

# view against flat
set file [open $::env(FLAT_TABLE)]
set flat {}
foreach line [split [string trim [read $file]] \n] {
  dict set flat {*}$line
}
close $file

set faults {}
set tolerance $::env(TOLERANCE)
set worst 0.0
set compared 0
foreach name [lsort -unique [concat [dict keys $flat] [dict keys $table]]] {
  foreach kind {setup hold latest earliest} {
    set in_flat [dict exists $flat $name $kind]
    set in_view [dict exists $table $name $kind]
    if {$in_flat != $in_view} {
      lappend faults "$name $kind: [expr {$in_flat ? "timed flat only" : "timed in the view only"}]"
      continue
    }
    if {!$in_flat} {
      continue
    }
    set difference [expr {[dict get $table $name $kind] - [dict get $flat $name $kind]}]
    incr compared
    if {abs($difference) > abs($worst)} {
      set worst $difference
      set worst_at "$name $kind"
    }
    if {abs($difference) > $tolerance} {
      lappend faults [format "%s %s: %.3f ns in the view, %.3f ns flat" $name $kind \
        [dict get $table $name $kind] [dict get $flat $name $kind]]
    }
  }
}

# Each listed port, the scan ports among them, must have its arcs in the
# view, whatever flat timing finds.
foreach pattern $::env(REQUIRED) {
  set ports [get_ports -quiet $pattern]
  if {![llength $ports]} {
    lappend faults "no port matches $pattern"
  }
  foreach port $ports {
    set name [get_full_name $port]
    set kinds [expr {[get_property $port direction] eq "input" ? {setup hold} : {latest earliest}}]
    foreach kind $kinds {
      if {![dict exists $table $name $kind]} {
        lappend faults "$name has no $kind arc in the view"
      }
    }
  }
}

foreach text [lrange $faults 0 19] {
  puts "fault: $text"
}
if {[llength $faults]} {
  fail "$cell $mode $corner, [llength $faults] faults"
}
puts [format "HANDOFF TIMING PASS: %s %s %s, %d figures of %d ports within %.3f ns of flat timing, largest %+.4f ns (%s)" \
  $cell $mode $corner $compared [dict size $table] $tolerance $worst [expr {$compared ? $worst_at : "none"}]]
