# Flat timing of mbf_top with every tile's own netlist and parasitics, one mode and corner a run
#
# sta -no_init -exit scripts/flat_timing.tcl, with FLAT_MODE, FLAT_CORNER, FLAT_LIBS, FLAT_SDC,
# FLAT_TOP_NETLIST, FLAT_TOP_SPEF, FLAT_BLOCK, FLAT_BLOCK_NETLIST, FLAT_BLOCK_SPEF and FLAT_REPORT
# in the environment. It fails on a missing input, a net left without parasitics and a negative
# slack, and then runs the clock latency check of scripts/clock_skew.tcl on the same session.

proc fail {message} {
  puts "FLAT TIMING FAIL: $message"
  exit 1
}

foreach name {FLAT_MODE FLAT_CORNER FLAT_LIBS FLAT_SDC FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_BLOCK
              FLAT_BLOCK_NETLIST FLAT_BLOCK_SPEF FLAT_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach file [concat $::env(FLAT_LIBS) $::env(FLAT_SDC) $::env(FLAT_TOP_NETLIST) $::env(FLAT_TOP_SPEF) \
                $::env(FLAT_BLOCK_NETLIST) $::env(FLAT_BLOCK_SPEF)] {
  if {![file readable $file]} {
    fail "missing input $file"
  }
}
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)

# design
if {[catch {
  foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
  }
  read_verilog $::env(FLAT_BLOCK_NETLIST)
  read_verilog $::env(FLAT_TOP_NETLIST)
  link_design mbf_top
} message]} {
  fail "the netlists don't link: $message"
}
set blocks [get_cells -filter "ref_name == $::env(FLAT_BLOCK)" *]
if {![llength $blocks]} {
  fail "no instance of $::env(FLAT_BLOCK) in $::env(FLAT_TOP_NETLIST)"
}
foreach block $blocks {
  if {![get_property $block is_hierarchical]} {
    fail "[get_full_name $block] is linked as a cell, not from its netlist"
  }
}

# parasitics
# The top's file annotates its own nets, and each tile's the nets inside
# that copy.
read_spef $::env(FLAT_TOP_SPEF)
foreach block $blocks {
  read_spef -path [get_full_name $block] $::env(FLAT_BLOCK_SPEF)
}

# constraints of the top, with the trees built
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# Every driver that has loads must have parasitics; a driver whose net
# reaches nothing (an SRAM output or an input port left unread) need not.
set report [open $::env(FLAT_REPORT) w]
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
puts $report $annotation
set unannotated 0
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
      puts $report "loaded and without parasitics: $name"
      incr unannotated
    }
  }
} elseif {[regexp -nocase {unannotated} $annotation]} {
  fail "unread annotation report"
}

# slack
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
with_output_to_variable paths {
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3
  report_check_types -violators -digits 3
}
puts $report $paths
set line [format "FLAT %s %s: setup WNS %.3f ns TNS %.3f ns, hold WNS %.3f ns TNS %.3f ns, %d unannotated drivers" \
  $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns $unannotated]
puts $report $line
puts $line

# clock latency across the levels, in the same session
source [file join [file dirname [info script]] clock_skew.tcl]
set skew_faults [clock_skew_check $report]
close $report

# slack of every endpoint, with its register's clock latency, for comparing
# two layouts of the same design
proc write_endpoint {file end latency} {
  set setup [get_property $end slack_max]
  set hold [get_property $end slack_min]
  if {![string is double -strict $setup] || ![string is double -strict $hold] || abs($setup) > 1e6 && abs($hold) > 1e6} {
    return
  }
  puts $file [format "%s %.4f %.4f %s" [get_full_name $end] $setup $hold [expr {$latency eq "" ? "-" : [format %.4f $latency]}]]
}

if {[info exists ::env(FLAT_ENDPOINTS)]} {
  set ends [concat [all_registers -data_pins] [all_registers -async_pins]]
  foreach cell [get_cells -hierarchical -filter "is_macro"] {
    lappend ends {*}[get_pins -of_objects $cell -filter "direction == input && !is_clock"]
  }
  set latencies {}
  foreach pin [all_registers -clock_pins] {
    dict set latencies [get_full_name [$pin instance]] [clock_latency $pin]
  }
  set file [open $::env(FLAT_ENDPOINTS) w]
  puts $file "endpoint setup_ns hold_ns clock_ns"
  foreach end $ends {
    set cell [get_full_name [$end instance]]
    write_endpoint $file $end [expr {[dict exists $latencies $cell] ? [dict get $latencies $cell] : ""}]
  }
  foreach end [all_outputs] {
    write_endpoint $file $end ""
  }
  close $file
}

set faults {}
if {$setup_wns < 0} {
  lappend faults "setup slack $setup_wns ns"
}
if {$hold_wns < 0} {
  lappend faults "hold slack $hold_wns ns"
}
if {$unannotated > 0} {
  lappend faults "$unannotated drivers without parasitics"
}
lappend faults {*}$skew_faults
if {[llength $faults]} {
  fail "$mode $corner: [join $faults {; }]"
}
puts "FLAT TIMING PASS: $mode $corner"
