# ECO 1 repair: the new paths repaired on global routes, with every frozen cell and net held

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/top/setup.tcl
source $::env(ECO_DIR)/keepout.tcl
load_clocked_checkpoint 1_patch

set block [ord::get_db_block]
proc read_names {file_name} {
  set file [open $file_name]
  set names [split [string trim [read $file]] \n]
  close $file
  return $names
}
set new_cells [read_names $results/1_patch_cells.txt]
set changed_nets [read_names $results/1_patch_nets.txt]

# Repair may change only the new cells and the nets routed again: every
# other cell and net is held, as the frozen layout has it.
set held_cells {}
set held_nets {}
set frozen {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_cells [$inst getName]] < 0} {
    dict set frozen [$inst getName] [$inst getPlacementStatus]
    if {![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held_cells $inst
    }
  }
}
foreach net [$block getNets] {
  if {[lsearch -exact $changed_nets [$net getName]] < 0 && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}

# The frozen cells stay locked through every repair and legalization.
dict for {name status} $frozen {
  [$block findInst $name] setPlacementStatus LOCKED
}

proc new_path_slack {} {
  set ends {}
  foreach name $::new_cells {
    foreach pin [get_pins -quiet -of_objects [get_cells [string map {\\ ""} $name]] -filter "direction == input"] {
      lappend ends $pin
    }
  }
  foreach end $::changed_ends {
    lappend ends $end
  }
  set setup inf
  set hold inf
  foreach scene {slow fast} {
    foreach pin $ends {
      set setup [expr {min($setup, [get_property $pin slack_max])}]
      set hold [expr {min($hold, [get_property $pin slack_min])}]
    }
  }
  format "setup %.3f ns, hold %.3f ns" $setup $hold
}
set changed_ends {}
foreach name $changed_nets {
  set net [$block findNet $name]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [lsearch -exact $new_cells [[$iterm getInst] getName]] < 0} {
      lappend changed_ends [get_pins [string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
    }
  }
}

# pins of every net before repair
set net_pins {}
foreach net [$block getNets] {
  dict set net_pins [$net getName] [lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]]
}

# repair on the global routes
global_route -start_incremental
estimate_parasitics -global_routing
puts "new paths before repair: [new_path_slack]"
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_pin_swap -skip_last_gasp -skip_cell_moves
repair_timing -hold -hold_margin $::env(ROUTED_HOLD_MARGIN)
set keepouts [add_clock_keepouts $::env(KEEPOUT_LAYERS) $::env(KEEPOUT_MARGIN)]
detailed_placement
remove_clock_keepouts $keepouts
global_route -end_incremental
estimate_parasitics -global_routing
puts "new paths after repair: [new_path_slack]"

# Nets whose pins changed in repair join the nets to route, and keep no
# piece of wire: the route stage routes them whole around the held wires.
set to_route $changed_nets
foreach net [$block getNets] {
  set name [$net getName]
  if {[lsearch -exact $changed_nets $name] >= 0 || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]]
  if {![dict exists $net_pins $name] || [dict get $net_pins $name] ne $pins} {
    lappend to_route $name
  }
}
set routed {}
foreach name [lsort -unique $to_route] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend routed $name
}
set file [open $results/2_repair_cells.txt w]
foreach inst [$block getInsts] {
  if {![dict exists $frozen [$inst getName]] || [lsearch -exact $new_cells [$inst getName]] >= 0} {
    puts $file [$inst getName]
  }
}
close $file
set file [open $results/2_repair_nets.txt w]
puts $file [join $routed \n]
close $file
puts "nets to route: [llength $routed]"

foreach inst $held_cells {
  $inst setDoNotTouch 0
}
dict for {name status} $frozen {
  [$block findInst $name] setPlacementStatus $status
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
save_checkpoint 2_repair
