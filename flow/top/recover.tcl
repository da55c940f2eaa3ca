# Area and power recovery after the repairs on global routes: smaller drives where the paths keep their slack

# kept cells
# Every cell with a pin on a clock net, on a reset tree (from the reset
# pins and from the synchronizers' bypass outputs, through buffers and
# inverters) or on a port's net keeps its cell, and so does every register,
# macro and cell that an earlier stage set not to be touched.
proc reset_tree_cells {net} {
  set cells {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend cells $inst
    if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend cells {*}[reset_tree_cells [$output getNet]]
      }
    }
  }
  return $cells
}

set block [ord::get_db_block]
set kept {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    foreach iterm [$net getITerms] {
      lappend kept [$iterm getInst]
    }
  }
}
foreach root $::env(RECOVER_RESET_ROOTS) {
  if {[llength [get_ports -quiet $root]]} {
    set net [$block findNet $root]
  } else {
    set net [[sta::sta_to_db_pin [get_pins $root]] getNet]
  }
  if {$net eq "NULL"} {
    error "reset root $root has no net"
  }
  lappend kept {*}[reset_tree_cells $net]
}
foreach port [get_ports *] {
  set net [$block findNet [get_full_name $port]]
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    foreach iterm [$net getITerms] {
      lappend kept [$iterm getInst]
    }
  }
}
set kept [lsort -unique $kept]

# smaller drives
# A cell of the kit is named by its function and its drive, and the same
# function with a smaller drive is a candidate, unless layout may not use it.
set db [ord::get_db]
set drives {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    set usable 1
    foreach pattern $::env(DONT_USE_CELLS) {
      if {[string match $pattern [$master getName]]} {
        set usable 0
      }
    }
    if {$usable && [regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} [$master getName] -> function drive]} {
      dict lappend drives $function [list $drive $master]
    }
  }
}

proc area_of {master} {
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

set candidates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {$inst in $kept || [$inst isDoNotTouch] || [$master isBlock] || [$master isSequential]
      || ![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} [$master getName] -> function drive]} {
    continue
  }
  set smaller {}
  foreach option [lsort -integer -index 0 [dict get $drives $function]] {
    if {[lindex $option 0] < $drive} {
      lappend smaller [lindex $option 1]
    }
  }
  if {[llength $smaller]} {
    lappend candidates [list $inst $smaller [expr {[area_of $master] - [area_of [lindex $smaller 0]]}]]
  }
}

# The pins whose slack a change can move: the cell's own, its inputs'
# drivers and its outputs' loads.
proc touched_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      if {![[[$other getInst] getMaster] isBlock]} {
        lappend pins [sta::db_to_sta_pin $other]
      }
    }
  }
  return [lsort -unique $pins]
}

proc worst_slacks {pins} {
  set setup 1e9
  set hold 1e9
  foreach pin $pins {
    set setup [expr {min($setup, [get_property $pin slack_max])}]
    set hold [expr {min($hold, [get_property $pin slack_min])}]
  }
  return [list $setup $hold]
}

# A changed cell's output nets keep within the given share of the
# Liberty's capacitance and transition limits, because their wires come
# out longer after the detailed route than the estimate.
proc within_rules {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [sta::db_to_sta_pin $iterm]
    if {[get_property [get_nets -of_objects $pin] capacitance] > $::rule_share * $::env(RECOVER_MAX_CAPACITANCE)
        || [get_property $pin slew_max] > $::rule_share * $::env(RECOVER_MAX_TRANSITION)} {
      return 0
    }
  }
  return 1
}

# recovery
# Largest saving first, each cell takes the smallest drive with which every
# touched pin keeps the setup limit and the margin at the slow corner, and
# the hold margin (or the hold slack it had, where that was less), with
# the constraints' derate, and its output nets keep within the rules' share.
set limit [expr {$::env(RECOVER_SETUP_LIMIT) + $::env(RECOVER_SETUP_MARGIN)}]
set rule_share $::env(RECOVER_RULE_SHARE)
set area_before [expr {[rsz::design_area] * 1e12}]
set worst_before [list [worst_slack -max] [worst_slack -min]]
set resized 0
set changes {}
foreach candidate [lsort -real -decreasing -index 2 $candidates] {
  lassign $candidate inst smaller
  set original [$inst getMaster]
  set pins [touched_pins $inst]
  lassign [worst_slacks $pins] setup hold
  if {$setup < $limit} {
    continue
  }
  set hold_floor [expr {min($hold, $::env(HOLD_MARGIN))}]
  set chosen {}
  foreach master $smaller {
    replace_cell [sta::db_inst_to_sta $inst] [get_lib_cells */[$master getName]]
    lassign [worst_slacks $pins] setup hold
    if {$setup >= $limit && $hold >= $hold_floor && [within_rules $inst]} {
      set chosen $master
      break
    }
  }
  if {$chosen eq ""} {
    replace_cell [sta::db_inst_to_sta $inst] [get_lib_cells */[$original getName]]
  } else {
    incr resized
    lappend changes [list [$inst getName] [$original getName] [$chosen getName]]
  }
}
set file [open $::reports/recovery.txt w]
foreach change $changes {
  puts $file [join $change]
}
close $file
puts [format "recovery: %d of %d candidates resized, %d cells kept, cell area %.0f to %.0f um2, worst setup %.3f to %.3f ns, hold %.3f to %.3f ns" \
  $resized [llength $candidates] [llength $kept] $area_before [expr {[rsz::design_area] * 1e12}] \
  [lindex $worst_before 0] [worst_slack -max] [lindex $worst_before 1] [worst_slack -min]]
