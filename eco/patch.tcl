# ECO 1 patch: the new synthesis's changed cones, flops, clock gate and scan links in the frozen routed top

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/top/setup.tcl
source $::env(ECO_DIR)/netlist.tcl
source $::env(ECO_DIR)/keepout.tcl

read_db $::env(ECO_START)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set prefix $::env(ECO_PREFIX)

# comparison of the netlists
# A signal of the new netlist is taken from the layout where the frozen
# netlist has it and its driver still stands in the layout under its name.
proc layout_has {name pin} {
  set inst [$::block findInst [database_name $name]]
  if {$inst eq "NULL"} {
    return 0
  }
  set iterm [$inst findITerm $pin]
  expr {$iterm ne "NULL" && [$iterm getNet] ne "NULL"}
}
set layout_has layout_has
read_functions [lindex $::env(LIB_FILES) 0]
read_netlist $::env(FROZEN_NETLIST) old
read_netlist $::env(ECO_NETLIST) new
compare_netlists
if {[llength $::gone_boundary]} {
  error "registers gone from the new netlist: $::gone_boundary"
}
puts "changed ends: [llength $::changed_ends], new flops and clock gates: [llength $::new_boundary], new logic cells: [llength $::built]"

# fillers and metal fill
# Fillers make way for the new cells. Their places are kept, and the final
# stage puts back each one that still fits.
set kept [open $results/1_patch_fillers.txt w]
set fillers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    lassign [$inst getLocation] x y
    puts $kept "[$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]"
    odb::dbInst_destroy $inst
    incr fillers
  }
}
close $kept
foreach fill [$block getFills] {
  odb::dbFill_destroy $fill
}
puts "fillers taken out: $fillers"

# statuses of the frozen cells, which stay where they are
set frozen {}
foreach inst [$block getInsts] {
  dict set frozen [$inst getName] [$inst getPlacementStatus]
}

# new cells
# Flops become their scan twins under their RTL names, like every flop of
# the top. Logic cells take the new netlist's names behind the prefix, and
# their nets another prefix, since the netlist writer needs the two apart.
set twins [dict create {*}[string map {= " "} $::env(SCAN_TWINS)]]
set created {}
foreach name [concat $::new_boundary $::built] {
  set cell $::new_master($name)
  if {[dict exists $twins $cell]} {
    set cell [dict get $twins $cell]
  }
  if {$name in $::built} {
    set layout_name $prefix[string trim $name _]
  } else {
    set layout_name [database_name $name]
  }
  if {[$block findInst $layout_name] ne "NULL"} {
    error "$layout_name is in the layout already"
  }
  set inst [odb::dbInst_create $block [$db findMaster $cell] $layout_name]
  dict set created $name $inst
}

# nets driven by new cells
set new_nets {}
dict for {name inst} $created {
  dict for {pin net} $::new_pins($name) {
    if {[is_output $::new_master($name) $pin] && ![is_clock_pin $::new_master($name) $pin]} {
      set layout_name [database_name $net]
      if {[string match _* $net] || [$block findNet $layout_name] ne "NULL"} {
        set layout_name ${prefix}net_[string trim $net _]
      }
      set layout_net [odb::dbNet_create $block $layout_name]
      [$inst findITerm $pin] connect $layout_net
      dict set new_nets $net $layout_net
    }
  }
}

# The layout net that carries a signal of the new netlist: a new cell's
# net, or the net of the frozen cell that drives the same signal.
proc source_net {net} {
  if {[dict exists $::new_nets $net]} {
    return [dict get $::new_nets $net]
  }
  if {[lsearch -exact $::new_inputs $net] >= 0} {
    return [[$::block findBTerm $net] getNet]
  }
  set driver [reused_driver [signal_id new $net]]
  if {$driver eq {}} {
    error "no source for $net"
  }
  lassign $driver name pin
  return [[[$::block findInst [database_name $name]] findITerm $pin] getNet]
}

# loads to connect: {instance pin signal}, for the new cells' inputs and
# the changed ends of frozen cells
set loads {}
dict for {name inst} $created {
  dict for {pin net} $::new_pins($name) {
    if {![is_output $::new_master($name) $pin] && ![is_clock_pin $::new_master($name) $pin]} {
      lappend loads [list $inst $pin $net]
    }
  }
}
set old_nets {}
foreach end $::changed_ends {
  lassign $end name pin net
  if {[dict exists $created $name]} {
    continue
  }
  if {$name eq "PORT"} {
    error "output port $pin changed, which this script does not handle"
  }
  set inst [$block findInst [database_name $name]]
  set iterm [$inst findITerm $pin]
  lappend old_nets [$iterm getNet]
  $iterm disconnect
  lappend loads [list $inst $pin $net]
}

# buffer trees of the frozen signals
# A new load takes the net of the signal's buffer tree whose driver is
# nearest, among the nets with fewer than eight loads, as repair left them.
proc centre_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc sinks {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc tree_nets {net} {
  set nets [list $net]
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_buffer [[$inst getMaster] getName]]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL" && [lsearch -exact $nets $output] < 0} {
          lappend nets $output
          lappend pending $output
        }
      }
    }
  }
  return $nets
}

# The nets of a tree that can take a load, each with its driver's place
proc tree_taps {net} {
  set taps {}
  foreach candidate [tree_nets $net] {
    if {[sinks $candidate] >= 8} {
      continue
    }
    set driver ""
    foreach iterm [$candidate getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      set box [[lindex [$candidate getBTerms] 0] getBBox]
      lappend taps $candidate [list [$box xMin] [$box yMin]]
    } else {
      lappend taps $candidate [centre_of $driver]
    }
  }
  if {[llength $taps] == 0} {
    set taps [list $net [centre_of_net $net]]
  }
  return $taps
}

proc centre_of_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [centre_of [$iterm getInst]]
    }
  }
  set box [[lindex [$net getBTerms] 0] getBBox]
  list [$box xMin] [$box yMin]
}

proc nearest_tap {taps x y} {
  set best ""
  set best_distance inf
  foreach {net point} $taps {
    set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
    if {$distance < $best_distance} {
      set best [list $net $point]
      set best_distance $distance
    }
  }
  return $best
}

proc nearest_net {net inst} {
  lindex [nearest_tap [tree_taps $net] {*}[centre_of $inst]] 0
}

# places
# Each new cell goes to the mean of what it will join: the new cells that
# drive it or that it drives, the nearest tap of each frozen signal that it
# reads, and the frozen loads that it drives, until the places settle. The
# old cone's cells that fall dead free sites along the same paths. The
# legalizer then finds free sites.
set new_cells [dict values $created]
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
dict for {name inst} $created {
  set pulls($inst) {}
}
foreach load $loads {
  lassign $load inst pin net
  set is_new [expr {[lsearch -exact $new_cells $inst] >= 0}]
  if {[dict exists $new_nets $net]} {
    set driver [driver_of [dict get $new_nets $net]]
    lappend pulls($driver) [list cell $inst]
    if {$is_new} {
      lappend pulls($inst) [list cell $driver]
    }
  } elseif {$is_new} {
    lappend pulls($inst) [list taps [tree_taps [source_net $net]]]
  }
}
# Flops and their clock gate draw together.
dict for {name inst} $created {
  dict for {pin net} $::new_pins($name) {
    if {[is_clock_pin $::new_master($name) $pin] && [dict exists $new_nets $net]} {
      set driver [driver_of [dict get $new_nets $net]]
      lappend pulls($driver) [list cell $inst]
      lappend pulls($inst) [list cell $driver]
    }
  }
}

set home [centre_of [lindex [lindex $loads 0] 0]]
foreach load $loads {
  set inst [lindex $load 0]
  if {[lsearch -exact $new_cells $inst] < 0} {
    set home [centre_of $inst]
    break
  }
}
foreach inst $new_cells {
  set location($inst) $home
}
for {set round 0} {$round < $::env(PLACE_ROUNDS)} {incr round} {
  set moved 0.0
  foreach inst $new_cells {
    if {[llength $pulls($inst)] == 0} {
      continue
    }
    lassign $location($inst) old_x old_y
    set x 0.0
    set y 0.0
    foreach pull $pulls($inst) {
      lassign $pull kind what
      if {$kind eq "taps"} {
        lassign [lindex [nearest_tap $what $old_x $old_y] 1] ox oy
      } elseif {[info exists location($what)]} {
        lassign $location($what) ox oy
      } else {
        lassign [centre_of $what] ox oy
      }
      set x [expr {$x + $ox / [llength $pulls($inst)]}]
      set y [expr {$y + $oy / [llength $pulls($inst)]}]
    }
    set moved [expr {max($moved, abs($x - $old_x) + abs($y - $old_y))}]
    set location($inst) [list $x $y]
  }
}
puts [format "new cells placed in %d rounds, the last moving a cell %.1f um at most" $::env(PLACE_ROUNDS) [expr {$moved / $dbu}]]
foreach inst $new_cells {
  lassign $location($inst) x y
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
}

# connections to the frozen logic
# A frozen signal with a buffer tree (a reset, the scan enable) reaches the
# new cells through new buffers, one for every eight loads, each on the
# tree's leaf nearest to its loads. The tree then carries one buffer input
# more on a leaf, where the new pins and their wire on an inner net would
# have delayed every load behind it, the tiles' resets among them.
proc leaf_taps {net} {
  set taps {}
  foreach candidate [tree_nets $net] {
    if {[sinks $candidate] >= 8} {
      continue
    }
    set inner 0
    foreach iterm [$candidate getITerms] {
      if {[$iterm isInputSignal] && [is_buffer [[[$iterm getInst] getMaster] getName]]} {
        set inner 1
      }
    }
    if {!$inner} {
      lappend taps $candidate [centre_of_net $candidate]
    }
  }
  return $taps
}

set tap_count 0
proc connect_through_buffers {source pins} {
  global block db prefix created tap_count
  set sorted [lsort -real -index 2 [lmap pin $pins { list {*}$pin [lindex [centre_of [lindex $pin 0]] 0] }]]
  # Where every leaf is full, an inner net with room takes the buffer.
  set taps [leaf_taps $source]
  if {![llength $taps]} {
    set taps [tree_taps $source]
    puts "no leaf of [$source getName] has room, an inner net takes the buffer"
  }
  set nets {}
  for {set first 0} {$first < [llength $sorted]} {incr first 8} {
    set group [lrange $sorted $first [expr {$first + 7}]]
    set name ${prefix}tap_$tap_count
    incr tap_count
    set buffer [odb::dbInst_create $block [$db findMaster $::env(TAP_BUFFER)] $name]
    set net [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm X] connect $net
    set x 0.0
    set y 0.0
    foreach item $group {
      lassign $item inst pin
      [$inst findITerm $pin] connect $net
      lassign [centre_of $inst] ix iy
      set x [expr {$x + $ix / [llength $group]}]
      set y [expr {$y + $iy / [llength $group]}]
    }
    set leaf [lindex [nearest_tap $taps $x $y] 0]
    [$buffer findITerm A] connect $leaf
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    dict set created $name $buffer
    lappend nets $leaf $net
  }
  return $nets
}

set touched [lmap net $old_nets { $net getName }]
set buffered {}
foreach load $loads {
  lassign $load inst pin net
  if {[dict exists $new_nets $net]} {
    set layout_net [dict get $new_nets $net]
  } else {
    set source [source_net $net]
    if {[llength [tree_nets $source]] > 1} {
      dict lappend buffered $source [list $inst $pin]
      continue
    }
    set layout_net [nearest_net $source $inst]
  }
  [$inst findITerm $pin] connect $layout_net
  lappend touched [$layout_net getName]
}
dict for {source pins} $buffered {
  foreach net [connect_through_buffers $source $pins] {
    lappend touched [$net getName]
  }
}
puts "frozen buffer trees read through new buffers: [dict size $buffered], $tap_count buffers"

# dead logic
# Cells of the frozen layout whose outputs now reach nothing go, with the
# antenna diodes on their nets, and their inputs are looked at in turn.
proc is_dead {net} {
  if {[llength [$net getBTerms]]} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
      return 0
    }
  }
  return 1
}
set removed {}
set removed_nets {}
set pending $old_nets
while {[llength $pending]} {
  set pending [lassign $pending net]
  if {[lsearch -exact $removed_nets $net] >= 0 || ![is_dead $net]} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [is_boundary [[$driver getMaster] getName]]} {
    continue
  }
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend pending [$iterm getNet]
      lappend touched [[$iterm getNet] getName]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$inst ne $driver} {
      lappend removed [$inst getName]
      odb::dbInst_destroy $inst
    }
  }
  lappend removed [$driver getName]
  odb::dbInst_destroy $driver
  lappend removed_nets $net
  odb::dbNet_destroy $net
}
puts "dead cells removed: [llength $removed]"
set file [open $results/1_patch_removed.txt w]
puts $file [join $removed \n]
close $file

# clock gate
# The new gate takes its clock from a tree leaf that clocks flops alone,
# none of them at the aclk to clk handoff and none behind a clock gate,
# with room for one more load: the nearest such leaf to the new gate, which
# sits among the new register's flops.
# The tree is not built again. On a net that also drives tree buffers or
# gates, or the handoff registers, the new load would delay those too and
# widen the handoff's clock gap.
set gate ""
set new_flops {}
dict for {name inst} $created {
  set cell [[$inst getMaster] getName]
  if {$cell eq $::env(CLOCK_GATE)} {
    set gate $inst
  } elseif {$cell in [dict values $twins]} {
    lappend new_flops $inst
  }
}
if {$gate eq "" || [llength $new_flops] == 0} {
  error "expected a new clock gate and its flops"
}

set ::clock_tree_built 1
read_constraints
set groups [clock_groups]
set handoff {}
foreach pin [concat [dict get $groups handoff_clk] [dict get $groups handoff_aclk]] {
  dict set handoff [get_full_name [get_cells -of_objects $pin]] 1
}
set core_flops {}
foreach cell [all_registers -clock clk -edge_triggered -cells] {
  dict set core_flops [get_full_name $cell] 1
}
puts "handoff registers: [dict size $handoff]"

proc free_running {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return [expr {[llength [$net getBTerms]] > 0}]
    }
    set function [[$driver getMaster] getName]
    if {![regexp {^sg13g2_(buf|inv)_} $function]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
}

lassign [centre_of $gate] gate_x gate_y
set leaf ""
set best_distance inf
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [sinks $net] >= 8 || [sinks $net] == 0} {
    continue
  }
  set suitable 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set name [string map {\\ ""} [[$iterm getInst] getName]]
    if {![dict exists $core_flops $name] || [dict exists $handoff $name]
        || [[[$iterm getInst] getMaster] getName] eq $::env(CLOCK_GATE)} {
      set suitable 0
      break
    }
  }
  if {!$suitable || ![free_running $net]} {
    continue
  }
  lassign [centre_of_net $net] x y
  set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
  if {$distance < $best_distance} {
    set leaf $net
    set best_distance $distance
  }
}
if {$leaf eq ""} {
  error "no clock leaf of flops alone has room for the new gate"
}
puts [format "clock leaf %.1f um from the new gate" [expr {$best_distance / $dbu}]]
[$gate findITerm CLK] connect $leaf
set file [open $results/1_patch_clock_leaf.txt w]
puts $file [$leaf getName]
close $file
lappend touched [$leaf getName]
puts "new clock gate on [$leaf getName], [sinks $leaf] loads"

# legal places for the new cells, the frozen ones locked
proc place_new {} {
  set kept {}
  dict for {name status} $::frozen {
    set inst [$::block findInst $name]
    if {$inst ne "NULL"} {
      $inst setPlacementStatus LOCKED
      lappend kept $inst $status
    }
  }
  set keepouts [add_clock_keepouts $::env(KEEPOUT_LAYERS) $::env(KEEPOUT_MARGIN)]
  detailed_placement
  remove_clock_keepouts $keepouts
  foreach {inst status} $kept {
    $inst setPlacementStatus $status
  }
}
place_new

# clock tree below the gate
# As the tree builder did below the other gates: an inverter at the gate,
# then one leaf inverter for every eight flops, west to east. A single
# buffer stage in their place was slower, since the gate is weak.
lassign $::env(CLOCK_INVERTERS) root_cell leaf_cell
set root [odb::dbInst_create $block [$db findMaster $root_cell] ${prefix}clock_root]
[$root findITerm A] connect [[$gate findITerm GCLK] getNet]
set root_net [odb::dbNet_create $block ${prefix}clock_root_net]
$root_net setSigType CLOCK
[$root findITerm Y] connect $root_net
$root setLocation [expr {round($gate_x)}] [expr {round($gate_y)}]
$root setPlacementStatus PLACED
[[$gate findITerm GCLK] getNet] setSigType CLOCK
set sorted [lsort -real -index 1 [lmap flop $new_flops { list $flop [lindex [centre_of $flop] 0] }]]
set groups [expr {([llength $sorted] + 7) / 8}]
for {set group 0} {$group < $groups} {incr group} {
  set members [lmap item [lrange $sorted [expr {$group * 8}] [expr {$group * 8 + 7}]] { lindex $item 0 }]
  set inverter [odb::dbInst_create $block [$db findMaster $leaf_cell] ${prefix}clock_leaf_$group]
  set net [odb::dbNet_create $block ${prefix}clock_leaf_${group}_net]
  $net setSigType CLOCK
  [$inverter findITerm A] connect $root_net
  [$inverter findITerm Y] connect $net
  set x 0.0
  set y 0.0
  foreach flop $members {
    [$flop findITerm CLK] connect $net
    lassign [centre_of $flop] fx fy
    set x [expr {$x + $fx / [llength $members]}]
    set y [expr {$y + $fy / [llength $members]}]
  }
  $inverter setLocation [expr {round($x)}] [expr {round($y)}]
  $inverter setPlacementStatus PLACED
  dict set created ${prefix}clock_leaf_$group $inverter
}
dict set created ${prefix}clock_root $root

# scan
# The new flops go into one chain, after the frozen clk flop nearest to
# them whose successor is a flop too, in a nearest-neighbour order.
set chains_file [open $::env(ECO_START_CHAINS)]
set lines [split [string trimright [read $chains_file] \n] \n]
close $chains_file
set x 0.0
set y 0.0
foreach flop $new_flops {
  lassign [centre_of $flop] fx fy
  set x [expr {$x + $fx / [llength $new_flops]}]
  set y [expr {$y + $fy / [llength $new_flops]}]
}
set best ""
set best_distance inf
set in_clk 0
for {set index 0} {$index < [llength $lines] - 1} {incr index} {
  set line [lindex $lines $index]
  if {[string match "chain *" $line]} {
    set in_clk 0
    continue
  }
  if {[string match "lockup *" $line]} {
    set in_clk 1
    continue
  }
  set next [lindex $lines $index+1]
  if {!$in_clk || [regexp {^(chain|lockup|block) } $line] || [regexp {^(chain|lockup|block) } $next]} {
    continue
  }
  set inst [$block findInst [database_name $line]]
  if {$inst eq "NULL"} {
    error "scan flop $line is not in the layout"
  }
  lassign [centre_of $inst] fx fy
  set distance [expr {abs($fx - $x) + abs($fy - $y)}]
  if {$distance < $best_distance} {
    set best $index
    set best_distance $distance
  }
}
set previous [$block findInst [database_name [lindex $lines $best]]]
set successor [$block findInst [database_name [lindex $lines $best+1]]]
set order {}
set remaining $new_flops
set at [centre_of $previous]
while {[llength $remaining]} {
  set pick 0
  set pick_distance inf
  set index 0
  foreach flop $remaining {
    lassign [centre_of $flop] fx fy
    set distance [expr {abs($fx - [lindex $at 0]) + abs($fy - [lindex $at 1])}]
    if {$distance < $pick_distance} {
      set pick $index
      set pick_distance $distance
    }
    incr index
  }
  set flop [lindex $remaining $pick]
  lappend order $flop
  set at [centre_of $flop]
  set remaining [lreplace $remaining $pick $pick]
}
set link [[$successor findITerm SCD] getNet]
lappend touched [$link getName]
[$successor findITerm SCD] disconnect
foreach flop $order {
  [$flop findITerm SCD] connect $link
  set link [[$flop findITerm Q] getNet]
}
[$successor findITerm SCD] connect $link

# scan enable of the new flops, from its tree through new buffers
set scan_enable [[$block findBTerm $::env(SCAN_ENABLE)] getNet]
foreach net [connect_through_buffers $scan_enable [lmap flop $new_flops { list $flop SCE }]] {
  lappend touched [$net getName]
}

# chain listing with the new flops and the chain's new length
set names [lmap flop $order { string map {\\ ""} [$flop getName] }]
set lines [linsert $lines $best+1 {*}$names]
for {set index $best} {$index >= 0} {incr index -1} {
  if {[regexp {^chain (\d+) (\S+) (\S+) (\d+)$} [lindex $lines $index] -> chain input output length]} {
    lset lines $index "chain $chain $input $output [expr {$length + [llength $names]}]"
    puts "scan chain $chain: [llength $names] flops after [lindex $lines $best], [expr {$length + [llength $names]}] in all"
    break
  }
}
set chains_file [open $results/scan_chains.txt w]
puts $chains_file [join $lines \n]
close $chains_file

place_new
global_connect

# Nets whose pins changed lose their wires and are routed again.
dict for {name inst} $created {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      lappend touched [[$iterm getNet] getName]
    }
  }
}
set rerouted {}
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend rerouted $name
}
set file [open $results/1_patch_nets.txt w]
puts $file [join $rerouted \n]
close $file
set file [open $results/1_patch_cells.txt w]
puts $file [join [lmap inst [dict values $created] { $inst getName }] \n]
close $file
puts "new cells: [dict size $created], nets to route: [llength $rerouted]"
check_placement -verbose

save_checkpoint 1_patch
