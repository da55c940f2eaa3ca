# Clock latency across the levels of the flat mbf_top, at the corner that the session has loaded
#
# Sourced by scripts/flat_timing.tcl once the design, its parasitics and its constraints are read.
# clock_skew_check REPORT writes the latencies by group and returns the faults: a gap over
# SKEW_LIMIT_NS (default 0.15, 2% of the core clock's period) between the top's registers at a
# tile's ports and the tile's own port registers, or between the two sides of the aclk to clk
# handoff. Sign-off counts only one level's registers, so it sees neither gap.

# mean of the early and late arrival of the rising clock edge, ns
proc clock_latency {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq ""} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

proc latency_stats {pins} {
  set values {}
  foreach pin $pins {
    set latency [clock_latency $pin]
    if {$latency ne ""} {
      lappend values $latency
    }
  }
  if {![llength $values]} {
    return {}
  }
  list [llength $values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

# clock pins of the flip-flops among the cells of the given pins
proc flop_clock_pins {pins} {
  set cells {}
  foreach pin $pins {
    if {[get_property $pin is_port]} {
      continue
    }
    set name [get_full_name [$pin instance]]
    if {[dict exists $::skew_flops $name]} {
      dict set cells $name 1
    }
  }
  set clocks {}
  foreach name [dict keys $cells] {
    lappend clocks [dict get $::skew_flops $name]
  }
  return $clocks
}

proc clock_skew_check {report} {
  set limit [expr {[info exists ::env(SKEW_LIMIT_NS)] ? $::env(SKEW_LIMIT_NS) : 0.15}]
  set ::skew_flops {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {![get_property $cell is_macro]} {
      dict set ::skew_flops [get_full_name $cell] $pin
    }
  }
  set faults {}
  puts $report "\nclock latency by group (ns): registers, mean, least, most"

  # top and tile registers at each tile's ports
  # The tile's reset and scan enable reach every one of its flops, and
  # feed_advance its clock gates, so only the registered inputs count.
  foreach tile [get_cells -filter "ref_name == $::env(FLAT_BLOCK)" *] {
    set prefix "[get_full_name $tile]/"
    set top_in {}
    set tile_in {}
    set tile_out {}
    set top_out {}
    foreach pin [get_pins -of_objects $tile] {
      set port [get_property $pin lib_pin_name]
      if {$port eq ""} {
        set port [lindex [split [get_full_name $pin] /] end]
      }
      if {[string match clk $port]} {
        continue
      }
      if {[get_property $pin direction] eq "input"} {
        foreach start [get_fanin -to $pin -startpoints_only] {
          if {![string match $prefix* [get_full_name $start]]} {
            lappend top_in $start
          }
        }
        if {![regexp {^(rst_n|scan_en|feed_advance)$} $port]} {
          lappend tile_in {*}[get_fanout -from $pin -endpoints_only]
        }
      } else {
        lappend tile_out {*}[get_fanin -to $pin -startpoints_only]
        foreach end [get_fanout -from $pin -endpoints_only] {
          if {![string match $prefix* [get_full_name $end]]} {
            lappend top_out $end
          }
        }
      }
    }
    set name [get_full_name $tile]
    foreach {side top_pins tile_pins} [list into $top_in $tile_in from $top_out $tile_out] {
      set top_stats [latency_stats [flop_clock_pins $top_pins]]
      set tile_stats [latency_stats [flop_clock_pins $tile_pins]]
      if {![llength $top_stats] || ![llength $tile_stats]} {
        lappend faults "$name: no registers found on the $side side"
        continue
      }
      puts $report [format "  %-16s %-4s top  %5d %7.3f %7.3f %7.3f" $name $side {*}$top_stats]
      puts $report [format "  %-16s %-4s tile %5d %7.3f %7.3f %7.3f" $name $side {*}$tile_stats]
      set gap [expr {[lindex $top_stats 1] - [lindex $tile_stats 1]}]
      puts $report [format "  %-16s %-4s gap  %+.3f" $name $side $gap]
      if {abs($gap) > $limit} {
        lappend faults [format "%s %s: top registers %+.3f ns from the tile's" $name $side $gap]
      }
    }
  }

  # aclk to clk handoff
  set core [dict create]
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    dict set core [get_full_name [$pin instance]] 1
  }
  set axi_side {}
  set core_side {}
  # The core reset's synchronizer on aclk reaches every clk register
  # through its reset pin or synchronous clear and hands over no data, so
  # an aclk register that drives a reset pin is left out.
  set reset_pin [expr {[info exists ::env(RESET_PIN)] ? $::env(RESET_PIN) : "RESET_B"}]
  foreach cell [all_registers -clock aclk -edge_triggered -cells] {
    set ends [get_fanout -from [get_pins -of_objects $cell -filter "direction == output"] -endpoints_only]
    if {[lsearch -glob [lmap pin $ends { get_full_name $pin }] */$reset_pin] >= 0} {
      continue
    }
    set partners {}
    foreach pin [concat [get_fanin -to [get_pins -of_objects $cell -filter "direction == input"] -startpoints_only] $ends] {
      if {[dict exists $core [get_full_name [$pin instance]]]} {
        lappend partners $pin
      }
    }
    if {[llength $partners]} {
      lappend axi_side [get_pins -of_objects $cell -filter "is_clock"]
      lappend core_side {*}$partners
    }
  }
  set axi_stats [latency_stats $axi_side]
  set core_stats [latency_stats [flop_clock_pins $core_side]]
  if {![llength $axi_stats] || ![llength $core_stats]} {
    lappend faults "no registers found at the aclk to clk handoff"
  } else {
    puts $report [format "  %-21s aclk %5d %7.3f %7.3f %7.3f" handoff {*}$axi_stats]
    puts $report [format "  %-21s clk  %5d %7.3f %7.3f %7.3f" handoff {*}$core_stats]
    set gap [expr {[lindex $core_stats 1] - [lindex $axi_stats 1]}]
    puts $report [format "  %-21s gap  %+.3f" handoff $gap]
    if {abs($gap) > $limit} {
      lappend faults [format "handoff: clk registers %+.3f ns from the aclk ones" $gap]
    }
  }

  set verdict [expr {[llength $faults] ? "FAIL" : "PASS"}]
  set line "CLOCK SKEW $verdict: $::env(FLAT_MODE) $::env(FLAT_CORNER), limit $limit ns[expr {[llength $faults] ? ": [join $faults {; }]" : ""}]"
  puts $report $line
  puts $line
  return $faults
}
