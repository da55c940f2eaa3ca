# Causes of the frozen endpoints that an ECO moved: what its changes put on each one's worst path
#
# sta -no_init -exit eco/causes.tcl, with the FLAT_* settings of scripts/flat_timing.tcl for the
# ECO's top, CAUSES_ENDS (a file of endpoint names), CAUSES_PATH (max or min), CAUSES_RESIZED,
# CAUSES_JOINED (the removals, whose third column is the joined net) and CAUSES_ROUTED (files
# of names) and CAUSES_REPORT.

proc fail {message} {
  puts "CAUSES FAIL: $message"
  exit 1
}

proc read_names {file_name {column 0}} {
  if {![file readable $file_name]} {
    fail "missing input $file_name"
  }
  set file [open $file_name]
  set names {}
  foreach line [split [read $file] \n] {
    if {[string trim $line] ne ""} {
      dict set names [lindex $line $column] 1
    }
  }
  close $file
  return $names
}

# design, parasitics and constraints, as flat timing reads them
if {[catch {
  foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
  }
  read_verilog $::env(FLAT_BLOCK_NETLIST)
  read_verilog $::env(FLAT_TOP_NETLIST)
  link_design mbf_top
  read_spef $::env(FLAT_TOP_SPEF)
  foreach block [get_cells -filter "ref_name == $::env(FLAT_BLOCK)" *] {
    read_spef -path [get_full_name $block] $::env(FLAT_BLOCK_SPEF)
  }
  set ::clock_tree_built 1
  read_sdc $::env(FLAT_SDC)
  set_propagated_clock [all_clocks]
} message]} {
  fail $message
}

set resized [read_names $::env(CAUSES_RESIZED)]
set joined [read_names $::env(CAUSES_JOINED) 2]
set routed [read_names $::env(CAUSES_ROUTED)]
# Nets of the top with a coupling capacitance to a net routed again, from
# the top's parasitics
set name_map {}
set coupled {}
set file [open $::env(FLAT_TOP_SPEF)]
set section ""
set current ""
while {[gets $file line] >= 0} {
  set words [split [string trim $line]]
  switch -glob -- [lindex $words 0] {
    "\*NAME_MAP" { set section map; continue }
    "\*D_NET" { set section net; set current [dict get $name_map [lindex $words 1]]; continue }
    "\*CAP" { set section cap; continue }
    "\*RES" - "\*CONN" - "\*END" { set section other; continue }
  }
  if {$section eq "map" && [llength $words] == 2} {
    dict set name_map [lindex $words 0] [string map {\\ ""} [lindex $words 1]]
  } elseif {$section eq "cap" && [llength $words] == 4} {
    foreach node [lrange $words 1 2] {
      set key [lindex [split $node :] 0]
      if {[dict exists $name_map $key]} {
        set other [dict get $name_map $key]
        if {$other ne $current && [dict exists $routed $other]} {
          dict set coupled $current 1
        }
      }
    }
  }
}
close $file

set report [open $::env(CAUSES_REPORT) w]
set counts {}
foreach name [dict keys [read_names $::env(CAUSES_ENDS)]] {
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    set pin [get_ports -quiet $name]
  }
  if {![llength $pin]} {
    fail "no endpoint $name"
  }
  set end [lindex [find_timing_paths -to $pin -path_delay $::env(CAUSES_PATH) -group_path_count 1] 0]
  set cause "no change on the path"
  if {$end ne ""} {
    set found {}
    foreach path_pin [[$end path] pins] {
      if {![$path_pin is_top_level_port] && [$path_pin instance] ne "NULL"} {
        set cell [get_full_name [$path_pin instance]]
        if {[dict exists $resized $cell]} {
          lappend found "resized cell"
        }
      }
      set net [get_nets -quiet -of_objects $path_pin]
      if {[llength $net] && $net ne "NULL"} {
        set net_name [get_full_name $net]
        if {[dict exists $joined $net_name]} {
          lappend found "joined net"
        } elseif {[dict exists $routed $net_name]} {
          lappend found "net routed again"
        } elseif {[dict exists $coupled $net_name]} {
          lappend found "coupled"
        }
        foreach other [get_pins -quiet -of_objects $net] {
          if {[$other instance] ne "NULL" && [dict exists $resized [get_full_name [$other instance]]]} {
            lappend found "load"
          }
        }
      }
    }
    if {"joined net" in $found} {
      set cause "a removed buffer's joined net on the path"
    } elseif {"resized cell" in $found} {
      set cause "a resized cell on the path"
    } elseif {"net routed again" in $found} {
      set cause "a net routed again on the path"
    } elseif {"load" in $found} {
      set cause "a resized cell loads a net on the path"
    } elseif {"coupled" in $found} {
      set cause "a net on the path couples to a net routed again"
    }
  }
  dict incr counts $cause
  puts $report "$name: $cause"
}
close $report
dict for {cause count} $counts {
  puts "CAUSES $::env(CAUSES_PATH): $count endpoints, $cause"
}
