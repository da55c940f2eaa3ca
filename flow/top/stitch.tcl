# Top scan chains, stitched by location on the global placement and on through the tiles

source $::env(FLOW_DIR)/common.tcl
load_checkpoint 4_1_global_place

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)
set scan_masters [lmap pair $::env(SCAN_TWINS) { lindex [split $pair =] 1 }]
lassign $::env(SCAN_CLOCKS) first_clock last_clock

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc net_of {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin is on no net"
  }
  return $net
}

# The database escapes the brackets of names that the timer gives plainly.
proc plain_name {inst} {
  string map {\\ ""} [$inst getName]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# whether a net reaches a tile's pin, through buffers too
proc drives_tile {net} {
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master getName] eq "mbf_tile"} {
      return 1
    }
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [$master getName]]} {
      set output [[$iterm getInst] findITerm X]
      if {[$output getNet] ne "NULL" && [drives_tile [$output getNet]]} {
        return 1
      }
    }
  }
  return 0
}

proc drives_clock_gate {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "GATE"} {
      return 1
    }
  }
  return 0
}

# flops by clock
# The chains start in the first clock's domain (aclk), whose flops form a
# segment of their own that ends in a lockup latch, and go on through the
# last clock's (clk) flops.
foreach clock $::env(SCAN_CLOCKS) {
  foreach cell [all_registers -clock $clock -edge_triggered -cells] {
    dict set domain [get_full_name $cell] $clock
  }
}
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} {
    continue
  }
  set name [plain_name $inst]
  if {![dict exists $domain $name]} {
    error "scan flop $name is clocked by none of $::env(SCAN_CLOCKS)"
  }
  lappend flops $inst
}

# synchronizers
# A synchronizer's first stage, a flop whose D comes from an input port or a
# tie cell (through buffers, maybe) and whose Q feeds one other flop's D and
# nothing else, must be followed in its chain by that second stage alone, so
# each pair is stitched as one unit. No chain then ends on a first stage.
proc source_of {net} {
  set driver [driver_of $net]
  while {$driver ne "NULL" && [string match sg13g2_buf_* [[$driver getMaster] getName]]} {
    set net [[$driver findITerm A] getNet]
    set driver [driver_of $net]
  }
  if {$driver eq "NULL" && [llength [$net getBTerms]] > 0} {
    return port
  }
  if {$driver ne "NULL" && [string match sg13g2_tie* [[$driver getMaster] getName]]} {
    return tie
  }
  return other
}

set paired {}
set units {}
foreach inst $flops {
  if {[source_of [net_of $inst D]] eq "other"} {
    continue
  }
  # The scan swap leaves each flop's own Q on its SCD until stitching.
  set loads [lmap iterm [[net_of $inst Q] getITerms] {
    expr {[$iterm isInputSignal] && [$iterm getInst] ne $inst ? $iterm : [continue]}
  }]
  if {[llength $loads] != 1} {
    continue
  }
  set second [[lindex $loads 0] getInst]
  if {[[[lindex $loads 0] getMTerm] getName] ne "D" || [[$second getMaster] getName] ni $scan_masters} {
    continue
  }
  dict set paired [$inst getName] 1
  dict set paired [$second getName] 1
  lappend units [list [list $inst $second] [centre [$inst getBBox]]]
}
foreach inst $flops {
  if {![dict exists $paired [$inst getName]]} {
    lappend units [list [list $inst] [centre [$inst getBBox]]]
  }
}
set pairs [lmap unit $units { expr {[llength [lindex $unit 0]] == 2 ? [[lindex $unit 0 0] getName] : [continue]} }]
puts "synchronizer pairs kept together: [join $pairs {, }]"
if {[llength $pairs] != $::env(SYNCHRONIZER_PAIRS)} {
  error "found [llength $pairs] synchronizer pairs, expected $::env(SYNCHRONIZER_PAIRS)"
}

# The net between a pair's stages is kept as one net from placement on.
# Stitching moves only the first stage's scan input off it.
set kept_nets [lmap name $pairs { [[$block findInst $name] findITerm Q] getNet }]
foreach net $kept_nets {
  $net setDoNotTouch false
}

# One domain's units, west to east, cut into groups of the given flop counts
proc split_by_x {units sizes} {
  set units [lsort -real -index {1 0} $units]
  set groups [lrepeat [llength $sizes] {}]
  set count 0
  set group 0
  set boundary [lindex $sizes 0]
  foreach unit $units {
    lset groups $group [linsert [lindex $groups $group] end $unit]
    incr count [llength [lindex $unit 0]]
    if {$count >= $boundary && $group < [llength $sizes] - 1} {
      incr group
      incr boundary [lindex $sizes $group]
    }
  }
  return $groups
}

proc flop_count {units} {
  set count 0
  foreach unit $units {
    incr count [llength [lindex $unit 0]]
  }
  return $count
}

# Nearest-neighbour order of the units from a point
proc tour {units from} {
  set order {}
  set at $from
  while {[llength $units]} {
    set best 0
    set best_distance inf
    set index 0
    foreach unit $units {
      set gap [distance $at [lindex $unit 1]]
      if {$gap < $best_distance} {
        set best $index
        set best_distance $gap
      }
      incr index
    }
    set unit [lindex $units $best]
    lappend order $unit
    set at [lindex $unit 1]
    set units [lreplace $units $best $best]
  }
  return $order
}

foreach unit $units {
  lassign $unit insts
  dict lappend by_clock [dict get $domain [plain_name [lindex $insts 0]]] $unit
}
# The last domain's groups make up the first's, so that the chains differ
# by one flop, or two where a synchronizer pair meets a boundary.
set first_units [dict get $by_clock $first_clock]
set sizes {}
for {set chain 0} {$chain < $chains} {incr chain} {
  lappend sizes [expr {($chain + 1) * [flop_count $first_units] / $chains - $chain * [flop_count $first_units] / $chains}]
}
set first_groups [split_by_x $first_units $sizes]

set sizes {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set share [expr {($chain + 1) * [llength $flops] / $chains - $chain * [llength $flops] / $chains}]
  lappend sizes [expr {$share - [flop_count [lindex $first_groups $chain]]}]
}
set last_groups [split_by_x [dict get $by_clock $last_clock] $sizes]

# tiles
# North row from west to east, then south row from east to west. The rows
# are told apart by their height on the die, since the west tiles are
# mirrored.
set die_middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2.0 / $::dbu}]
set north {}
set south {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "mbf_tile"} {
    continue
  }
  lassign [centre [$inst getBBox]] x y
  if {$y > $die_middle} {
    lappend north [list $inst $x]
  } else {
    lappend south [list $inst $x]
  }
}
set tiles [concat [lmap tile [lsort -real -index 1 $north] { lindex $tile 0 }] \
  [lmap tile [lsort -real -decreasing -index 1 $south] { lindex $tile 0 }]]
# SCAN_TILE_ORDER names the tiles in the chains' order instead, so that a
# level can end its chains on the tile whose scan pins lie under the scan
# outputs.
if {[info exists ::env(SCAN_TILE_ORDER)]} {
  set by_name {}
  foreach tile $tiles {
    dict set by_name [plain_name $tile] $tile
  }
  if {[lsort $::env(SCAN_TILE_ORDER)] ne [lsort -unique [dict keys $by_name]]} {
    error "SCAN_TILE_ORDER must name each of [join [dict keys $by_name] {, }] once"
  }
  set tiles [lmap name $::env(SCAN_TILE_ORDER) { dict get $by_name $name }]
}
puts "tile order: [join [lmap tile $tiles { $tile getName }] {, }]"

set aclk_net [[$block findBTerm $first_clock] getNet]
lassign $::env(TIE_HIGH) tie_master tie_pin
set tied {}
set wire 0.0
set listing [open $results/scan_chains.txt w]

for {set chain 0} {$chain < $chains} {incr chain} {
  set input [$block findBTerm $::env(SCAN_IN)\[$chain\]]
  set output [$block findBTerm $::env(SCAN_OUT)\[$chain\]]
  set first_tile_pin [[lindex $tiles 0] findITerm $::env(SCAN_IN)\[$chain\]]
  lassign [$input getFirstPinLocation] found x y
  set start [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]

  # Order: the first domain's group from the scan input, then the last
  # domain's group so that it ends next to the first tile's scan input.
  set head [tour [lindex $first_groups $chain] $start]
  set end_point [centre [$first_tile_pin getBBox]]
  set tail [lreverse [tour [lindex $last_groups $chain] $end_point]]

  # The last flop must not drive a tile's functional input as well: the
  # tile's timing view can't know that two of its pins switch as one. Nor
  # may it drive a clock gate's enable, since those are the advance, whose
  # copies drive the tiles' feed_advance. The nearest other flop from the
  # end takes its place.
  for {set index [expr {[llength $tail] - 1}]} {$index >= 0} {incr index -1} {
    set last_net [net_of [lindex $tail $index 0 end] Q]
    if {![drives_tile $last_net] && ![drives_clock_gate $last_net]} {
      break
    }
  }
  if {$index < 0} {
    error "chain $chain: every flop of its group drives a tile"
  }
  set tail [concat [lreplace $tail $index $index] [list [lindex $tail $index]]]

  set input_net [$input getNet]
  if {$input_net eq "NULL"} {
    set input_net [odb::dbNet_create $block $::env(SCAN_IN)\[$chain\]]
    $input connect $input_net
  }
  set previous $input_net
  set at $start
  set top_flops 0
  set names {}
  foreach unit [concat $head [list lockup] $tail] {
    if {$unit eq "lockup"} {
      # The latch is open while aclk is low, so a clk edge later than
      # aclk's still takes the bit that aclk's edge launched.
      set latch [odb::dbInst_create $block [$db findMaster $::env(SCAN_LOCKUP)] scan_lockup_$chain]
      set last_box [[lindex $head end 0 end] getBBox]
      $latch setLocation [$last_box xMin] [$last_box yMin]
      $latch setPlacementStatus PLACED
      set tie [odb::dbInst_create $block [$db findMaster $tie_master] scan_lockup_${chain}_tie]
      $tie setLocation [$last_box xMin] [$last_box yMin]
      $tie setPlacementStatus PLACED
      set reset_net [odb::dbNet_create $block scan_lockup_${chain}_reset_n]
      [$tie findITerm $tie_pin] connect $reset_net
      [$latch findITerm RESET_B] connect $reset_net
      [$latch findITerm D] connect $previous
      [$latch findITerm GATE_N] connect $aclk_net
      set previous [odb::dbNet_create $block scan_lockup_${chain}_q]
      [$latch findITerm Q] connect $previous
      lappend names "lockup [plain_name $latch]"
      continue
    }
    lassign $unit insts point
    foreach inst $insts {
      set scan_data [$inst findITerm SCD]
      $scan_data disconnect
      $scan_data connect $previous
      set previous [net_of $inst Q]
      lappend names [plain_name $inst]
      incr top_flops
    }
    set wire [expr {$wire + [distance $at $point]}]
    set at $point
  }

  # Each tile's scan input leaves its tie cell and takes the previous
  # scan output.
  foreach tile $tiles {
    set tile_input [$tile findITerm $::env(SCAN_IN)\[$chain\]]
    set tile_output [$tile findITerm $::env(SCAN_OUT)\[$chain\]]
    set old [$tile_input getNet]
    if {$old ne "NULL"} {
      lappend tied $old
      $tile_input disconnect
    }
    $tile_input connect $previous
    set point [centre [$tile_input getBBox]]
    set wire [expr {$wire + [distance $at $point]}]
    set previous [$tile_output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$tile getName]_$::env(SCAN_OUT)_$chain]
      $tile_output connect $previous
    }
    set at [centre [$tile_output getBBox]]
    lappend names "block [plain_name $tile] $::env(SCAN_IN)\[$chain\] $::env(SCAN_OUT)\[$chain\]"
  }

  # The scan output's buffer, whose input synthesis tied low, takes the
  # last tile's scan output. With SCAN_TILE_ORDER it also takes the port
  # buffers' drive for the wire up to the pin.
  set buffer [driver_of [$output getNet]]
  if {$buffer eq "NULL" || ![string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
    error "$::env(SCAN_OUT)\[$chain\] is not driven by a buffer"
  }
  if {[info exists ::env(SCAN_TILE_ORDER)]} {
    $buffer swapMaster [$db findMaster $::env(PORT_BUFFER)]
  }
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      lappend tied [$iterm getNet]
      $iterm disconnect
      $iterm connect $previous
    }
  }
  lassign [$output getFirstPinLocation] found x y
  set wire [expr {$wire + [distance $at [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]]}]

  puts $listing "chain $chain $::env(SCAN_IN)\[$chain\] $::env(SCAN_OUT)\[$chain\] $top_flops"
  puts $listing [join $names \n]
  lappend lengths $top_flops
}
close $listing

# tie cells left without a load
foreach net [lsort -unique $tied] {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach iterm [$net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $net
  }
}

# Each scan input gets its port buffer now that it has loads.
for {set chain 0} {$chain < $chains} {incr chain} {
  insert_buffer -net $::env(SCAN_IN)\[$chain\] -buffer_cell $::env(PORT_BUFFER) \
    -buffer_name scan_in_${chain}_buffer -net_name scan_in_${chain}_port
}
global_connect

# Every scan flop is on one chain, and the chains differ by two flops at
# most (a synchronizer pair).
if {[tcl::mathop::+ {*}$lengths] != [llength $flops]} {
  error "chains hold [tcl::mathop::+ {*}$lengths] of [llength $flops] scan flops"
}
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 2} {
  error "chain lengths $lengths"
}
puts [format "scan chains: %d, top lengths %s, %d flops, %d tiles each, %.0f um of stitching wire" \
  $chains $lengths [llength $flops] [llength $tiles] $wire]

foreach net $kept_nets {
  $net setDoNotTouch true
}

save_checkpoint 4_2_stitch
