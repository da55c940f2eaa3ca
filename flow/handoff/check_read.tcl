# The top's netlist, parasitics and constraints read as the chip reads them, one corner

source [file join [file dirname [info script]] names.tcl]

set faults {}
proc fault {text} {
  lappend ::faults $text
}

# Messages are caught around each read by hand, because
# with_output_to_variable runs its commands in a scope of its own and drops
# their errors. Any warning or error fails the check.
proc read_quietly {what script} {
  sta::redirect_string_begin
  set failed [catch { uplevel #0 $script } result]
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  if {$failed} {
    fault "$what: $result"
  }
  foreach line [split $messages \n] {
    if {[regexp -nocase {warning|error} $line]} {
      fault "$what: $line"
    }
  }
}

# module names
foreach path [concat $::env(CELL_LEFS) $::env(CELL_LIBS) $::env(NETLIST) $::env(SPEF_FILE) $::env(SDC_FILE)] {
  set words [module_names $path]
  if {[llength $words]} {
    fault "$path still names [join $words {, }]"
  }
}

# views of the cells and blocks
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS)] {
  read_quietly $lef [list read_lef $lef]
}
foreach lib $::env(CELL_LIBS) {
  read_quietly $lib [list read_liberty $lib]
}

# netlist
set cell $::env(DESIGN_NAME)
read_quietly $::env(NETLIST) [list read_verilog $::env(NETLIST)]
read_quietly "link of $cell" [list link_design $cell]
set block [ord::get_db_block]
if {$block eq "NULL"} {
  foreach text $faults {
    puts "fault: $text"
  }
  error "HANDOFF READ FAIL: $cell did not link"
}
set instances 0
foreach inst [$block getInsts] {
  incr instances
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isCore]} {
    if {[get_lib_cells -quiet [$master getName]] eq ""} {
      fault "instance [$inst getName] of [$master getName] has no timing view"
    }
  }
}
set macros [lsort -unique [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? [[$inst getMaster] getName] : [continue]}
}]]

# Every net with a driver and a load must be in the parasitics. The
# exceptions are the nets that the hand-off lists, and each must still be
# found unannotated.
read_quietly $::env(SPEF_FILE) [list read_spef $::env(SPEF_FILE)]
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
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
      error "HANDOFF READ FAIL: unread driver $name in the annotation report"
    }
    if {[llength [get_fanout -from $driver -pin_levels 1]] > 1} {
      lappend unannotated $name
    }
  }
} elseif {![regexp {Found 0 unannotated drivers} $annotation]} {
  error "HANDOFF READ FAIL: unread annotation report"
}
set allowed $::env(ALLOWED_UNANNOTATED)
foreach name $unannotated {
  if {![llength [lsearch -all -glob -inline $allowed $name]] && [lsearch -exact $allowed $name] < 0} {
    fault "driver $name has loads and no parasitics"
  }
}
foreach pattern $allowed {
  if {![llength [lsearch -all -glob -inline $unannotated $pattern]]} {
    fault "listed driver $pattern is annotated now: take it off the list"
  }
}

# constraints
# The mode's file is read without the sign-off command's procedures, which
# no source line may bring in.
set corner $::env(CORNER)
set mode $::env(MODE)
set sdc $::env(SDC_FILE)
set file [open $sdc]
set text [read $file]
close $file
if {[regexp -line {^\s*source\s.*$} $text line]} {
  fault "$sdc: $line"
}
read_quietly $sdc [list read_sdc $sdc]
if {[info commands at_mean_arrival] ne ""} {
  fault "$sdc brought in the sign-off procedures"
}
# Endpoints that check_setup finds unconstrained must be on the hand-off's
# list, and each listed one must still be found.
with_output_to_variable unchecked { check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks }
set unconstrained {}
set listing 0
foreach line [split $unchecked \n] {
  if {[regexp {^Warning: There (is|are) \d+ unconstrained endpoints?\.} $line]} {
    set listing 1
  } elseif {$listing && [regexp {^\s+(\S+)$} $line -> name]} {
    lappend unconstrained $name
  } elseif {[string trim $line] ne ""} {
    set listing 0
    fault "check_setup: $line"
  }
}
foreach name $unconstrained {
  if {![llength [lmap pattern $::env(ALLOWED_UNCONSTRAINED) { expr {[string match $pattern $name] ? 1 : [continue]} }]]} {
    fault "unconstrained endpoint $name"
  }
}
foreach pattern $::env(ALLOWED_UNCONSTRAINED) {
  if {![llength [lsearch -all -glob -inline $unconstrained $pattern]]} {
    fault "listed endpoint $pattern is constrained now: take it off the list"
  }
}
puts [format "%s %s: worst setup slack %.3f ns, hold %.3f ns" $mode $corner [worst_slack -max] [worst_slack -min]]

# port budgets
# The worst setup and hold slack through each interface's ports, under the
# mode's own budgets. An input that drives nothing has an arrival and no
# path, so its slack means nothing.
proc worst {ports property} {
  set values {}
  foreach port $ports {
    set pin [sta::get_port_pin $port]
    if {$pin eq "" || [sta::pin_sim_logic_value $pin] in {0 1}} {
      continue
    }
    if {[get_property $port direction] eq "input" && [llength [get_fanout -from $port -pin_levels 1]] < 2} {
      continue
    }
    foreach edge {rise fall} {
      set value [get_property $pin ${property}_$edge]
      if {$value ne "" && abs($value) < 1e6} {
        lappend values $value
      }
    }
  }
  expr {[llength $values] ? [format %.3f [tcl::mathfunc::min {*}$values]] : "none"}
}
foreach {group patterns} $::env(PORT_GROUPS) {
  set ports [get_ports $patterns]
  puts "figure: budget slack $mode $corner $group setup [worst $ports slack_max] hold [worst $ports slack_min] ns"
}

foreach text $faults {
  puts "fault: $text"
}
if {[llength $faults]} {
  error "HANDOFF READ FAIL: $mode $corner, [llength $faults] faults"
}
puts "HANDOFF READ PASS: $mode $corner, $instances instances linked with the views of [join $macros {, }],\
  [llength $unannotated] drivers unannotated and [llength $unconstrained] endpoints unconstrained as listed,\
  constraints read without the sign-off procedures"
