# Timing set-up and reports shared by the top's stages behind the clock tree

# A stage behind the tree reads the constraints with the tree built, so the
# port budgets count from the registers' mean clock arrival. scan_en is then
# left free, because the chains' hold is repaired in the same runs as the
# functional paths and sign-off times them in shift mode.
proc load_clocked_checkpoint {stage} {
  set ::clock_tree_built 1
  load_checkpoint $stage
  set_propagated_clock [all_clocks]
  unset_case_analysis [get_ports $::env(SCAN_ENABLE)]
}

# Mean of the early and late arrival of a rising clock edge at a pin, in ns
proc clock_arrival {pin scene clock} {
  with_output_to_variable text { report_arrival -scene $scene -digits 4 $pin }
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

proc clock_pins_of {cells} {
  set pins {}
  foreach cell $cells {
    lappend pins {*}[get_pins -of_objects $cell -filter "is_clock"]
  }
  return $pins
}

# Names of the flip-flops among the cells of the given pins; macros are left out.
proc register_cells {pins} {
  if {![info exists ::flops]} {
    foreach cell [all_registers -edge_triggered -cells] {
      if {![get_property $cell is_macro]} {
        dict set ::flops [get_full_name $cell] 1
      }
    }
  }
  set cells {}
  foreach pin $pins {
    set name [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $::flops $name]} {
      lappend cells $name
    }
  }
  return [lsort -unique $cells]
}

proc view_file {libraries} {
  foreach file $libraries {
    if {[string match *mbf_tile* [file tail $file]]} {
      return $file
    }
  }
  error "no tile view among $libraries"
}

# The tile's own insertion delay, as its timing view gives it for the clock
# pin at the given slew: the shortest or the longest clock tree path, or
# their mean, from a scalar or a table over the input slew.
proc view_insertion {lib_file slew {kinds {min max}}} {
  set file [open $lib_file]
  set text [read $file]
  close $file
  set values {}
  foreach kind $kinds {
    set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\((\w+)\) \x7b\s*values\("([^"]+)"\)}]
    if {![regexp $pattern $text -> template table]} {
      error "$lib_file gives no $kind clock tree path of the clock pin"
    }
    set table [split $table ,]
    if {$template eq "scalar"} {
      lappend values [lindex $table 0]
      continue
    }
    set pattern [string map [list NAME $template] {lu_table_template\(NAME\) \x7b[^\x7d]*index_1\("([^"]+)"\)}]
    if {![regexp $pattern $text -> index]} {
      error "$lib_file has no template $template"
    }
    set index [split $index ,]
    set last [expr {[llength $index] - 1}]
    set at [lindex $table $last]
    for {set i 0} {$i < $last} {incr i} {
      lassign [lrange $index $i $i+1] low high
      if {$slew <= $high} {
        set share [expr {max(0.0, ($slew - $low) / ($high - $low))}]
        set at [expr {[lindex $table $i] + $share * ([lindex $table $i+1] - [lindex $table $i])}]
        break
      }
    }
    lappend values $at
  }
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Clock pins of the registers that meet at the levels' and domains' borders
proc clock_groups {} {
  set tiles [get_cells -filter "ref_name == mbf_tile" *]
  set into {}
  set from {}
  foreach tile $tiles {
    foreach pin [get_pins -of_objects $tile -filter "direction == input"] {
      if {![get_property $pin is_clock]} {
        lappend into {*}[get_fanin -to $pin -startpoints_only]
      }
    }
    foreach pin [get_pins -of_objects $tile -filter "direction == output"] {
      lappend from {*}[get_fanout -from $pin -endpoints_only]
    }
  }
  dict set groups tile_clock [get_pins -of_objects $tiles -filter "is_clock"]
  dict set groups into_tiles [clock_pins_of [register_cells $into]]
  dict set groups from_tiles [clock_pins_of [register_cells $from]]

  # aclk registers that hand data to clk registers, or take it from them
  set axi [all_registers -clock aclk -edge_triggered -cells]
  set core [lmap cell [all_registers -clock clk -edge_triggered -cells] { get_full_name $cell }]
  set axi_side {}
  set core_side {}
  foreach cell $axi {
    # The core reset's synchronizer runs on aclk and reaches every clk
    # register through its reset pin or synchronous clear. It hands over no
    # data, and would swamp the handoff's mean, so it is left out.
    set ends [get_fanout -from [get_pins -of_objects $cell -filter "direction == output"] -endpoints_only]
    if {[lsearch -glob [lmap pin $ends { get_full_name $pin }] */$::env(RESET_PIN)] >= 0} {
      continue
    }
    set taken [register_cells [get_fanin -to [get_pins -of_objects $cell -filter "direction == input"] -startpoints_only]]
    set given [register_cells $ends]
    set partners [lmap name [concat $taken $given] { expr {$name in $core ? $name : [continue]} }]
    if {[llength $partners]} {
      lappend axi_side [get_full_name $cell]
      lappend core_side {*}$partners
    }
  }
  dict set groups handoff_aclk [clock_pins_of $axi_side]
  dict set groups handoff_clk [clock_pins_of [lsort -unique $core_side]]
  return $groups
}

proc latency_summary {pins scene clock {offset 0.0}} {
  set values {}
  foreach pin $pins {
    set arrival [clock_arrival $pin $scene $clock]
    if {$arrival ne ""} {
      lappend values [expr {$arrival + $offset}]
    }
  }
  if {![llength $values]} {
    return [list 0 "" "" ""]
  }
  return [list [llength $values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# Latencies by group at both corners, with each SRAM's clock pins against
# the registers at its own pins. Returns {scene {group mean}}.
proc report_latencies {file_name} {
  set groups [clock_groups]
  set means {}
  set report [open $file_name w]
  foreach scene {slow fast} {
    set view [view_file [expr {$scene eq "slow" ? $::env(LIB_FILES) : $::env(FAST_LIB_FILES)}]]
    puts $report "$scene corner: group, registers, mean, least, most (ns)"
    foreach {group clock} {tile_clock clk tile_registers clk into_tiles clk from_tiles clk handoff_clk clk handoff_aclk aclk} {
      set values {}
      foreach pin [dict get $groups [expr {$group eq "tile_registers" ? "tile_clock" : $group}]] {
        set arrival [clock_arrival $pin $scene $clock]
        if {$arrival eq ""} {
          continue
        }
        if {$group eq "tile_registers"} {
          set slew [get_property $pin [expr {$scene eq "slow" ? "slew_max_rise" : "slew_min_rise"}]]
          set arrival [expr {$arrival + [view_insertion $view $slew]}]
        }
        lappend values $arrival
      }
      if {![llength $values]} {
        error "no clock arrival at the group $group"
      }
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      puts $report [format "  %-15s %5d %7.3f %7.3f %7.3f" $group [llength $values] $mean \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
      dict set means $scene $group $mean
    }
    set worst 0.0
    foreach inst [[ord::get_db_block] getInsts] {
      if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq "mbf_tile"} {
        continue
      }
      set sram [get_cells [$inst getName]]
      set registers {}
      foreach pin [get_pins -of_objects $sram -filter "direction == input"] {
        if {![get_property $pin is_clock]} {
          lappend registers {*}[register_cells [get_fanin -to $pin -startpoints_only]]
        }
      }
      foreach pin [get_pins -of_objects $sram -filter "direction == output"] {
        lappend registers {*}[register_cells [get_fanout -from $pin -endpoints_only]]
      }
      lassign [latency_summary [clock_pins_of [lsort -unique $registers]] $scene clk] count registers_mean
      lassign [latency_summary [get_pins -of_objects $sram -filter "is_clock"] $scene clk] pins pins_mean
      if {$count && $pins} {
        set gap [expr {$pins_mean - $registers_mean}]
        if {abs($gap) > abs($worst)} {
          set worst $gap
        }
      }
    }
    puts $report [format "  SRAM clock pins against their registers, worst %+.3f ns" $worst]
    dict set means $scene sram_gap $worst
  }
  close $report
  return $means
}

# aclk delay
# Buffers between the aclk port and its tree bring aclk to clk's mean
# latency at the handoff registers. Hold binds at the fast corner, so its
# gap counts twice the slow corner's. The count is chosen from the gaps and
# the latency that one buffer adds, measured at the chain's middle (or
# taken from a first buffer), and the caller estimates the wires again.
proc aclk_gaps {} {
  if {![info exists ::handoff]} {
    set ::handoff [clock_groups]
  }
  foreach scene {slow fast} {
    lassign [latency_summary [dict get $::handoff handoff_clk] $scene clk] count core
    lassign [latency_summary [dict get $::handoff handoff_aclk] $scene aclk] count axi
    lappend gaps [expr {$core - $axi}]
  }
  return $gaps
}

proc aclk_objective {gaps} {
  lassign $gaps slow fast
  expr {max(abs($fast), abs($slow) / 2.0)}
}

# the chain's cells from the port on
proc aclk_delay_cells {} {
  set cells {}
  set net [[[ord::get_db_block] findBTerm aclk] getNet]
  while {1} {
    set next {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match aclk_delay* [[$iterm getInst] getName]]} {
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} {
      return $cells
    }
    lappend cells $next
    set net [[$next findITerm X] getNet]
  }
}

proc insert_aclk_delay {buffer} {
  set block [ord::get_db_block]
  lassign [[$block findBTerm aclk] getFirstPinLocation] found x y
  insert_buffer -net [get_full_name [get_nets -of_objects [get_ports aclk]]] -buffer_cell $buffer \
    -location [list [ord::dbu_to_microns $x] [expr {[ord::dbu_to_microns $y] - 20.0}]] \
    -buffer_name aclk_delay -net_name aclk_delay
}

proc balance_aclk_delay {buffer parasitics} {
  set gaps [aclk_gaps]
  set cells [aclk_delay_cells]
  puts [format "aclk delay: %d buffers, handoff gap %+.3f ns slow, %+.3f ns fast" [llength $cells] {*}$gaps]
  if {[llength $cells] < 4} {
    insert_aclk_delay $buffer
    estimate_parasitics -$parasitics
    set before $gaps
    set gaps [aclk_gaps]
    set steps [lmap old $before new $gaps { expr {$old - $new} }]
    set cells [aclk_delay_cells]
  } else {
    set first [lindex $cells 1]
    set last [lindex $cells end-1]
    foreach scene {slow fast} {
      set span [expr {[clock_arrival [get_pins [$last getName]/X] $scene aclk] - [clock_arrival [get_pins [$first getName]/X] $scene aclk]}]
      lappend steps [expr {$span / ([llength $cells] - 3)}]
    }
  }
  set best 0
  set best_value [aclk_objective $gaps]
  for {set change -[llength $cells]} {$change <= 30} {incr change} {
    if {[llength $cells] + $change < 0} {
      continue
    }
    set value [aclk_objective [lmap gap $gaps step $steps { expr {$gap - $change * $step} }]]
    if {$value < $best_value} {
      set best $change
      set best_value $value
    }
  }
  if {$best > 0} {
    for {set count 0} {$count < $best} {incr count} {
      insert_aclk_delay $buffer
    }
  } elseif {$best < 0} {
    # The first buffer counts as the port's own buffer, so they come out
    # from the tree's end.
    set removed [lrange $cells end+[expr {$best + 1}] end]
    unset_dont_touch [get_cells [lmap cell $removed { $cell getName }]]
    remove_buffers [get_cells [lmap cell $removed { $cell getName }]]
  }
  set_dont_touch [get_cells [lmap cell [aclk_delay_cells] { $cell getName }]]
  puts [format "aclk delay: %+d buffers of %.3f ns slow and %.3f ns fast, to %d" $best {*}$steps [llength [aclk_delay_cells]]]
}

# tile clock delay
# The tree builder balances the top's registers with the longest clock
# path that a tile's view gives. The tile's port registers lie between its
# shortest and longest paths (inputs near the short end), and flat timing
# found them 0.15 to 0.25 ns ahead of the top's registers at the slow
# corner. Buffers in front of each tile's clock pin, with the pin's antenna
# diode, bring the mean of the two paths to the mean of the top's registers
# at that tile's ports, judged like the aclk delay.
proc tile_gaps {tile} {
  if {![dict exists $::tile_registers $tile]} {
    set ends {}
    foreach pin [get_pins -of_objects [get_cells $tile]] {
      if {[get_property $pin is_clock]} {
        continue
      }
      if {[get_property $pin direction] eq "input"} {
        lappend ends {*}[get_fanin -to $pin -startpoints_only]
      } else {
        lappend ends {*}[get_fanout -from $pin -endpoints_only]
      }
    }
    dict set ::tile_registers $tile [clock_pins_of [register_cells $ends]]
  }
  set clock [get_pins $tile/clk]
  foreach scene {slow fast} {
    lassign [latency_summary [dict get $::tile_registers $tile] $scene clk] count top
    set view [view_file [expr {$scene eq "slow" ? $::env(LIB_FILES) : $::env(FAST_LIB_FILES)}]]
    set slew [get_property $clock [expr {$scene eq "slow" ? "slew_max_rise" : "slew_min_rise"}]]
    lappend gaps [expr {$top - [clock_arrival $clock $scene clk] - [view_insertion $view $slew]}]
  }
  return $gaps
}

proc delay_tile_clocks {buffer} {
  set ::tile_registers {}
  set block [ord::get_db_block]
  set touched {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "mbf_tile"} {
      continue
    }
    set tile [string map {\\ ""} [$inst getName]]
    set net [[$inst findITerm clk] getNet]
    set gaps [tile_gaps $tile]
    set start $gaps
    set added 0
    while {1} {
      set loads [list $tile/clk]
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "mbf_tile"} {
          lappend loads [string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
        }
      }
      set box [[$inst findITerm clk] getBBox]
      set cell [insert_buffer -buffer_cell $buffer -load_pins [get_pins $loads] \
        -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
        -buffer_name clock_delay -net_name clock_delay]
      set net [[$inst findITerm clk] getNet]
      set trial [tile_gaps $tile]
      if {[aclk_objective $trial] >= [aclk_objective $gaps]} {
        remove_buffers [list $cell]
        set net [[$inst findITerm clk] getNet]
        break
      }
      set_dont_touch [list $cell]
      set gaps $trial
      incr added
    }
    puts [format "%s clock delay: %d buffers, gap from %+.3f and %+.3f ns to %+.3f and %+.3f ns (slow, fast)" \
      $tile $added {*}$start {*}$gaps]

    # the nets from the tree's leaf through the delay buffers to the pin
    while {1} {
      lappend touched $net
      set driver {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![string match clock_delay* [$driver getName]]} {
        break
      }
      set net [[$driver findITerm A] getNet]
    }
  }
  return $touched
}

# A stage's latencies, worst paths and figures; returns the figures' file
proc stage_reports {stage} {
  report_latencies $::reports/${stage}_latency.txt
  set timing $::reports/${stage}_timing.rpt
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout input_pins} -digits 3 > $timing
  report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout input_pins} -digits 3 >> $timing
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
  return [write_figures $stage]
}

# Slack, cells and area of a stage
proc write_figures {stage} {
  set block [ord::get_db_block]
  set figures [open $::reports/${stage}_figures.txt w]
  foreach scene {slow fast} {
    puts $figures "wns_${scene}_ns [format %.3f [worst_slack -max -scene $scene]]"
    puts $figures "tns_${scene}_ns [format %.3f [total_negative_slack -max -scene $scene]]"
    puts $figures "hold_${scene}_ns [format %.3f [worst_slack -min -scene $scene]]"
    puts $figures "hold_tns_${scene}_ns [format %.3f [total_negative_slack -min -scene $scene]]"
  }
  set cells 0
  set area 0.0
  set macro_area 0.0
  set tile_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master getName] eq "mbf_tile"} {
      set tile_area [expr {$tile_area + $size}]
    } elseif {[$master isBlock]} {
      set macro_area [expr {$macro_area + $size}]
    } elseif {![$master isFiller]} {
      incr cells
      set area [expr {$area + $size}]
    }
  }
  set die [$block getDieArea]
  set die_area [expr {[ord::dbu_to_microns [$die dx]] * [ord::dbu_to_microns [$die dy]]}]
  puts $figures "cells $cells"
  puts $figures "cell_area_um2 [format %.0f $area]"
  puts $figures "utilization_pct [format %.1f [expr {100 * ($area + $macro_area) / ($die_area - $tile_area)}]]"
  close $figures
  return $::reports/${stage}_figures.txt
}
