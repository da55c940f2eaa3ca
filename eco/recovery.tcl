# ECO 2 recovery: smaller drives chosen on sign-off's parasitics, and their slack in one mode and corner

proc fail {message} {
  puts "RECOVERY FAIL: $message"
  exit 1
}

foreach name {RECOVERY_LIBS RECOVERY_NETLIST RECOVERY_SPEF RECOVERY_SDC RECOVERY_LIMITS RECOVERY_CHECKS
              RECOVERY_DERATE RECOVERY_HOLD_MARGIN RECOVERY_CHANGES RECOVERY_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}

proc read_rows {file_name} {
  if {![file readable $file_name]} {
    fail "missing input $file_name"
  }
  set file [open $file_name]
  set rows {}
  foreach line [split [string trim [read $file]] \n] {
    if {[string trim $line] ne ""} {
      lappend rows $line
    }
  }
  close $file
  return $rows
}

# design
# Buffers taken out leave their loads on the buffer's input net, whose
# parasitics then hold both nets' wires, joined where the buffer stood.
if {[catch {
  foreach lib $::env(RECOVERY_LIBS) {
    read_liberty $lib
  }
  read_verilog $::env(RECOVERY_NETLIST)
  link_design mbf_top
  set removed {}
  if {[info exists ::env(RECOVERY_REMOVALS)]} {
    foreach row [read_rows $::env(RECOVERY_REMOVALS)] {
      lassign $row name master source sink
      set inst [get_cells -quiet $name]
      if {![llength $inst]} {
        if {[info exists ::env(RECOVERY_APPLIED)]} {
          dict set removed $name [list $master $source]
          continue
        }
        error "no cell $name"
      }
      set from [get_nets $source]
      set to [get_nets $sink]
      foreach pin [get_pins -of_objects $to] {
        if {[get_full_name [get_cells -of_objects $pin]] ne $name} {
          disconnect_pin $to $pin
          connect_pin $from $pin
        }
      }
      delete_instance $inst
      dict set removed $name [list $master $source]
    }
  }
  read_spef $::env(RECOVERY_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(RECOVERY_SDC)
} message]} {
  fail $message
}
set_propagated_clock [all_clocks]

# While choosing, the Liberty's capacitance and transition limits count
# only at a share, since the new route of a changed net can come out longer.
if {[info exists ::env(RECOVERY_RULE_SHARE)]} {
  set_max_capacitance [expr {$::env(RECOVERY_RULE_SHARE) * $::env(RECOVERY_MAX_CAPACITANCE)}] [current_design]
  set_max_transition [expr {$::env(RECOVERY_RULE_SHARE) * $::env(RECOVERY_MAX_TRANSITION)}] [current_design]
}

set removed_nets {}
dict for {name entry} $removed {
  dict set removed_nets [lindex $entry 1] $name
}
set changes {}

# Sign-off derates every cell and net by the specification's 5%.
set_timing_derate -early [expr {1.0 - $::env(RECOVERY_DERATE)}]
set_timing_derate -late [expr {1.0 + $::env(RECOVERY_DERATE)}]

proc lib_cell {name} {
  set cell [get_lib_cells -quiet */$name]
  if {![llength $cell]} {
    fail "no library cell $name"
  }
  return [lindex $cell 0]
}

proc area_of {name} {
  get_property [lib_cell $name] area
}

proc signal_pins {inst} {
  get_pins -of_objects $inst -filter "direction == input || direction == output"
}

# Worst setup slack through any pin of the cell
proc cell_setup {inst} {
  set worst 1e30
  foreach pin [signal_pins $inst] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc cell_hold {inst} {
  set worst 1e30
  foreach pin [signal_pins $inst] {
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# limits
# A cell on a path captured by aclk, or launched from it, takes aclk's
# limit; every other cell takes clk's.
set limits $::env(RECOVERY_LIMITS)
set aclk_cells {}
set aclk_registers [all_registers -clock aclk -edge_triggered -cells]
if {[llength $aclk_registers]} {
  set ends [all_registers -clock aclk -data_pins]
  foreach port [get_ports s_axi_*] {
    if {[get_property $port direction] eq "output"} {
      lappend ends $port
    }
  }
  foreach cell [concat [get_fanin -to $ends -flat -only_cells] \
                  [get_fanout -from [all_registers -clock aclk -output_pins] -flat -only_cells]] {
    dict set aclk_cells [get_full_name $cell] 1
  }
}
proc limit_of {name} {
  dict get $::limits [expr {[dict exists $::aclk_cells $name] ? "aclk" : "clk"}]
}
if {[info exists ::env(RECOVERY_ACLK_CELLS)]} {
  set file [open $::env(RECOVERY_ACLK_CELLS) w]
  puts $file [join [lsort [dict keys $aclk_cells]] \n]
  close $file
}

# design rule violators: driver pins with a slew, capacitance or fanout over its limit
proc violators {} {
  with_output_to_variable text { report_check_types -max_slew -max_capacitance -max_fanout -violators }
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  if {[llength $pins] == 0 && [regexp {VIOLATED} $text]} {
    fail "unread design rule report"
  }
  return [lsort -unique $pins]
}

# Violations that a change made or shares a net with: each with the
# changed cells and removed buffers on the violating pin's net
proc touched_violations {} {
  set found {}
  foreach name [violators] {
    set pin [get_pins -quiet $name]
    set cells {}
    if {[llength $pin]} {
      lappend cells [get_full_name [get_cells -of_objects $pin]]
      set nets [get_nets -quiet -of_objects $pin]
    } else {
      set nets [get_nets -quiet $name]
    }
    set buffers {}
    foreach net $nets {
      foreach other [get_pins -quiet -of_objects $net] {
        lappend cells [get_full_name [get_cells -of_objects $other]]
      }
      if {[dict exists $::removed_nets [get_full_name $net]]} {
        lappend buffers [dict get $::removed_nets [get_full_name $net]]
      }
    }
    set changed [lmap cell [lsort -unique $cells] { expr {[dict exists $::changes $cell] ? $cell : [continue]} }]
    if {$name ni $::before_violators || [llength $changed] || [llength $buffers]} {
      lappend found [list $name $changed $buffers]
    }
  }
  return $found
}

set report [open $::env(RECOVERY_REPORT) w]
# The worst slacks of the layout before any change, measured here or
# given by a first run when buffers were taken out before timing.
if {[info exists ::env(RECOVERY_BEFORE)]} {
  lassign $::env(RECOVERY_BEFORE) before_setup before_hold
} else {
  set before_setup [worst_slack -max]
  set before_hold [worst_slack -min]
}
set before_violators [violators]
puts [format "before: worst setup %.4f ns, worst hold %.4f ns, %d design rule violators" \
  $before_setup $before_hold [llength $before_violators]]

# Worst setup slack at the outputs of the cells that a changed cell drives.
# A slower edge into one input of a cell slows the edge at its output on
# every path through it, so those paths are held to the limit too.
proc loads_setup {loads} {
  set worst 1e30
  foreach load $loads {
    foreach pin [get_pins -of_objects $load -filter "direction == output"] {
      set slack [get_property $pin slack_max]
      if {[string is double -strict $slack] && $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

# buffers of the repair: slack through each and its least delay
proc screen {file_name} {
  set file [open $file_name w]
  foreach inst [get_cells *] {
    set name [get_full_name $inst]
    if {![regexp $::env(RECOVERY_REPAIR_NAMES) $name] || ![regexp {^sg13g2_(buf|dlygate)} [get_property $inst ref_name]]} {
      continue
    }
    set input [get_pins $name/A]
    set output [get_pins $name/X]
    set delays {}
    foreach edge {rise fall} {
      if {[catch {lappend delays [expr {[get_property $output arrival_min_$edge] - [get_property $input arrival_min_$edge]}]}]} {
        lappend delays 1e30
      }
    }
    puts $file [format "%s %s %.4f %.4f %.4f" $name [get_property $inst ref_name] [expr {min([cell_setup $inst], 1e6)}] \
      [expr {min([cell_hold $inst], 1e6)}] [tcl::mathfunc::min {*}$delays]]
  }
  close $file
}

# selection
# Cells are taken largest saving first. Each tries its smallest drive
# first and keeps the first that leaves every path through it at its
# clock's limit plus the margin, and the design's worst slack within the
# guard of where it started; otherwise it keeps its drive.
if {[info exists ::env(RECOVERY_CANDIDATES)]} {
  set margin $::env(RECOVERY_MARGIN)
  set guard $::env(RECOVERY_GUARD)
  set order {}
  foreach row [read_rows $::env(RECOVERY_CANDIDATES)] {
    set options [lrange $row 2 end]
    lappend order [list [expr {[area_of [lindex $row 1]] - [area_of [lindex $options 0]]}] {*}$row]
  }
  set changes {}
  set tried 0
  foreach row [lsort -real -decreasing -index 0 $order] {
    set name [lindex $row 1]
    set old [lindex $row 2]
    set inst [get_cells $name]
    set limit [expr {[limit_of $name] + $margin}]
    if {[cell_setup $inst] < $limit} {
      continue
    }
    incr tried
    set kept $old
    set loads {}
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
      foreach load [get_fanout -from $pin -levels 1 -only_cells -flat] {
        if {[get_full_name $load] ne $name && ![get_property $load is_macro]} {
          lappend loads $load
        }
      }
    }
    foreach option [lrange $row 3 end] {
      replace_cell $inst [lib_cell $option]
      if {[cell_setup $inst] >= $limit && [loads_setup $loads] >= $limit
          && [worst_slack -max] >= $before_setup - $guard} {
        set kept $option
        break
      }
    }
    if {$kept eq $old} {
      replace_cell $inst [lib_cell $old]
    } else {
      dict set changes $name [list $old $kept]
    }
  }

  # A cell that leaves a design rule violation on its net takes its old
  # drive back, as do the cells on the net, until none is left.
  for {set round 0} {$round < 10} {incr round} {
    set touched [touched_violations]
    if {![llength $touched]} {
      break
    }
    foreach entry $touched {
      foreach other [lindex $entry 1] {
        if {![dict exists $changes $other]} {
          continue
        }
        replace_cell [get_cells $other] [lib_cell [lindex [dict get $changes $other] 0]]
        dict unset changes $other
      }
    }
  }
  if {[llength [touched_violations]]} {
    fail "design rule violations left after ten rounds"
  }
  set file [open $::env(RECOVERY_CHANGES) w]
  dict for {name change} $changes {
    puts $file "$name [join $change]"
  }
  close $file
  puts "selected: [dict size $changes] of $tried cells with slack to spare"
} else {
  set changes {}
  foreach row [read_rows $::env(RECOVERY_CHANGES)] {
    lassign $row name old new
    set inst [get_cells -quiet $name]
    if {![llength $inst]} {
      fail "no cell $name"
    }
    set master [get_property $inst ref_name]
    if {$master eq $old && ![info exists ::env(RECOVERY_APPLIED)]} {
      replace_cell $inst [lib_cell $new]
    } elseif {$master ne $new} {
      fail "$name is a $master, neither $old nor $new"
    }
    dict set changes $name [list $old $new]
  }
}

# guard
# While the worst setup or hold slack lies further than the guard below
# where it started, the changed cells on its path, and those that drive an
# input of a cell on it, take their old drive back. A removed buffer on
# such a path is listed to stay, for the next round.
set reverted {}
set kept_buffers {}
if {[info exists ::env(RECOVERY_GUARD)]} {
  set guard $::env(RECOVERY_GUARD)
  for {set round 0} {$round < 500} {incr round} {
    if {[worst_slack -max] < $before_setup - $guard} {
      set kind max
    } elseif {[worst_slack -min] < $before_hold - $guard} {
      set kind min
    } else {
      break
    }
    set end [lindex [find_timing_paths -path_delay $kind -group_path_count 1 -sort_by_slack] 0]
    set near {}
    set found 0
    foreach pin [[$end path] pins] {
      if {[$pin is_top_level_port]} {
        continue
      }
      set cell [$pin instance]
      lappend near [get_full_name $cell]
      foreach input [get_pins -of_objects $cell -filter "direction == input"] {
        set net [get_nets -quiet -of_objects $input]
        if {![llength $net]} {
          continue
        }
        if {[dict exists $removed_nets [get_full_name $net]]} {
          lappend kept_buffers [dict get $removed_nets [get_full_name $net]]
          set found 1
        }
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
          lappend near [get_full_name [get_cells -of_objects $driver]]
        }
      }
    }
    if {$found} {
      puts [format "guard: worst %s slack %.4f ns at %s passes a removed buffer's net" $kind [$end slack] [get_full_name [$end pin]]]
      break
    }
    foreach name [lsort -unique $near] {
      if {[dict exists $changes $name]} {
        replace_cell [get_cells $name] [lib_cell [lindex [dict get $changes $name] 0]]
        dict unset changes $name
        lappend reverted $name
        set found 1
      }
    }
    if {!$found} {
      fail [format "worst %s slack %.4f ns at %s, and no change on its path" $kind [$end slack] [get_full_name [$end pin]]]
    }
  }
  # A change on a net that breaks a design rule is undone; a removed buffer
  # there stays, for the next round.
  if {![info exists ::env(RECOVERY_CANDIDATES)]} {
    foreach entry [touched_violations] {
      foreach name [lindex $entry 1] {
        if {![dict exists $changes $name]} {
          continue
        }
        replace_cell [get_cells $name] [lib_cell [lindex [dict get $changes $name] 0]]
        dict unset changes $name
        lappend reverted $name
      }
      lappend kept_buffers {*}[lindex $entry 2]
    }
  }
  puts "guard: [llength $reverted] cells take their old drive back, [llength [lsort -unique $kept_buffers]] removed buffers stay"
  if {[info exists ::env(RECOVERY_REVERTED)]} {
    set file [open $::env(RECOVERY_REVERTED) w]
    puts $file [join [concat $reverted [lmap name [lsort -unique $kept_buffers] { string cat "buffer " $name }]] \n]
    close $file
  }
}

# The net's longest wire delay to a load at the early arrival, which a new
# route may take away, and its pins' worst hold slack
proc net_wire_delay {net} {
  set drivers {}
  set loads {}
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] eq "output"} {
      lappend drivers $pin
    } else {
      lappend loads $pin
    }
  }
  set most 0.0
  foreach driver $drivers {
    foreach load $loads {
      foreach edge {rise fall} {
        if {![catch {expr {[get_property $load arrival_min_$edge] - [get_property $driver arrival_min_$edge]}} delay]
            && $delay < 1e3 && $delay > $most} {
          set most $delay
        }
      }
    }
  }
  return $most
}

proc net_slack {net kind} {
  set worst 1e30
  foreach pin [get_pins -quiet -of_objects $net] {
    set slack [get_property $pin slack_$kind]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

if {[info exists ::env(RECOVERY_NET_TABLE)]} {
  set file [open $::env(RECOVERY_NET_TABLE) w]
  foreach net [get_nets *] {
    set hold [net_slack $net min]
    set setup [net_slack $net max]
    if {$hold < 1e6 || $setup < 1e6} {
      puts $file [format "%s %.4f %.4f %.4f" [get_full_name $net] [expr {min($setup, 1e6)}] [expr {min($hold, 1e6)}] \
        [net_wire_delay $net]]
    }
  }
  close $file
}

# cells of the worst setup path, for the check's broken run
if {[info exists ::env(RECOVERY_WORST_PATH)]} {
  set end [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
  set file [open $::env(RECOVERY_WORST_PATH) w]
  foreach pin [[$end path] pins] {
    if {![$pin is_top_level_port] && ![get_property [$pin instance] is_macro]} {
      puts $file "[get_full_name [$pin instance]] [get_property [$pin instance] ref_name]"
    }
  }
  close $file
}

if {[info exists ::env(RECOVERY_SCREEN)]} {
  screen $::env(RECOVERY_SCREEN)
}

# slack of the changed cells
set after_setup [worst_slack -max]
set after_hold [worst_slack -min]
set after_violators [violators]
puts $report "cell old new limit_ns setup_ns hold_ns"
set setup_faults 0
set hold_faults 0
set hold_margin $::env(RECOVERY_HOLD_MARGIN)
dict for {name change} $changes {
  set inst [get_cells $name]
  set setup [cell_setup $inst]
  set hold [cell_hold $inst]
  set limit [limit_of $name]
  puts $report [format "%s %s %s %.2f %.4f %.4f" $name {*}$change $limit \
    [expr {min($setup, 1e6)}] [expr {min($hold, 1e6)}]]
  if {"setup" in $::env(RECOVERY_CHECKS) && $setup < $limit} {
    incr setup_faults
  }
  if {"hold" in $::env(RECOVERY_CHECKS) && $hold < $hold_margin} {
    incr hold_faults
  }
}

# the module a cell serves: where most of the endpoints behind it lie
proc module_of {pins} {
  set counts {}
  foreach end [get_fanout -from $pins -endpoints_only] {
    set name [get_full_name $end]
    if {![$end is_top_level_port] && [string match *antenna* [get_property [$end instance] ref_name]]} {
      continue
    }
    if {[regexp {^beam\[\d+\]\.u_tile/} $name]} {
      set module "tiles"
    } elseif {[string match scan_lockup_* $name]} {
      set module "scan chains"
    } elseif {[$end is_top_level_port]} {
      set module "ports"
    } else {
      set module [lindex [split $name ./] 0]
    }
    dict incr counts $module
  }
  set best "untimed"
  set most 0
  dict for {module count} $counts {
    if {$count > $most} {
      set best $module
      set most $count
    }
  }
  return $best
}
if {[info exists ::env(RECOVERY_MODULES)]} {
  set file [open $::env(RECOVERY_MODULES) w]
  dict for {name change} $changes {
    puts $file "$name [module_of [get_pins -of_objects [get_cells $name] -filter {direction == output}]]"
  }
  dict for {name entry} $removed {
    puts $file "$name [module_of [get_pins -of_objects [get_nets [lindex $entry 1]] -filter {direction == output}]]"
  }
  close $file
}

# slack on the nets that removed buffers joined, from the driver to every load
set hold_floor [expr {[info exists ::env(RECOVERY_HOLD_FLOOR)] ? $::env(RECOVERY_HOLD_FLOOR) : $hold_margin}]
set removal_faults 0
dict for {name entry} $removed {
  lassign $entry master source
  set setup 1e30
  set hold 1e30
  set driver ""
  foreach pin [get_pins -of_objects [get_nets $source]] {
    if {[get_property $pin direction] eq "output"} {
      set driver [get_full_name [get_cells -of_objects $pin]]
    }
    foreach value [list [get_property $pin slack_max]] {
      if {[string is double -strict $value]} { set setup [expr {min($setup, $value)}] }
    }
    foreach value [list [get_property $pin slack_min]] {
      if {[string is double -strict $value]} { set hold [expr {min($hold, $value)}] }
    }
  }
  # The joined net is routed again, and may lose its wire delay.
  if {![info exists ::env(RECOVERY_APPLIED)]} {
    set hold [expr {$hold - [net_wire_delay [get_nets $source]]}]
  }
  set limit [limit_of $name]
  puts $report [format "removed %s %s %.2f %.4f %.4f %s" $name $master $limit [expr {min($setup, 1e6)}] \
    [expr {min($hold, 1e6)}] $source]
  if {("setup" in $::env(RECOVERY_CHECKS) && $setup < $limit) || ("hold" in $::env(RECOVERY_CHECKS) && $hold < $hold_floor)} {
    incr removal_faults
    puts "removal fault: $name on $source, setup [format %.4f $setup], hold [format %.4f $hold]"
  }
}
close $report
puts [format "after: worst setup %.4f ns, worst hold %.4f ns, %d design rule violators" \
  $after_setup $after_hold [llength $after_violators]]
puts [format "changed cells: %d, setup under the limit: %d, hold under %.2f ns: %d" \
  [dict size $changes] $setup_faults $hold_margin $hold_faults]
puts [format "removed buffers: %d, under the setup limit or the hold floor of %.3f ns: %d" \
  [dict size $removed] $hold_floor $removal_faults]

# power of each cell of the top with the workload's activity
if {[info exists ::env(RECOVERY_ACTIVITY)]} {
  namespace eval ::so {}
  source $::env(RECOVERY_ACTIVITY)
  set power [open $::env(RECOVERY_POWER) w]
  puts $power "instance master power_w"
  foreach inst [get_cells *] {
    if {![get_property $inst is_hierarchical]} {
      puts $power [format "%s %s %.6e" [get_full_name $inst] [get_property $inst ref_name] \
        [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]]
    }
  }
  close $power
}

set faults [llength [touched_violations]]
set removal_faults [expr {$removal_faults + [llength [lsort -unique $kept_buffers]]}]
if {$setup_faults || $hold_faults || $removal_faults || $faults} {
  puts "RECOVERY FAIL: $setup_faults cells under their setup limit, $hold_faults under the hold margin,\
    $removal_faults removals under their limits, [llength $after_violators] design rule violators"
  exit 1
}
puts "RECOVERY PASS"
