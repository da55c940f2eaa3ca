# Core reset distribution: a buffer tree of equal depth from the synchronizer to every load, built by location

# Sourced by the placement stage on the stitched placement, ahead of the
# design-rule repair. The tree's nets and buffers are kept out of every later
# repair, so no repair chain grows on the reset.
set reset_block [ord::get_db_block]
set reset_driver [$reset_block findInst $::env(RESET_TREE_ROOT)]
if {$reset_driver eq "NULL"} {
  error "no reset tree root $::env(RESET_TREE_ROOT)"
}
set reset_net [[$reset_driver findITerm X] getNet]
set reset_cells $::env(RESET_TREE_CELLS)
set reset_fanout $::env(RESET_TREE_FANOUT)

proc reset_is_buffer {inst} {
  string match sg13g2_buf_* [[$inst getMaster] getName]
}

proc reset_centre {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# synthesized buffers
# The buffers that synthesis and placement put on the reset go, so every
# load hangs on the synchronizer's own net again. Inverters stay as loads.
set old_buffers {}
set nets [list $reset_net]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [reset_is_buffer [$iterm getInst]]} {
      lappend old_buffers [[$iterm getInst] getName]
      lappend nets [[[$iterm getInst] findITerm X] getNet]
    }
  }
}
foreach name $old_buffers {
  set buffer [$reset_block findInst $name]
  set input_net [[$buffer findITerm A] getNet]
  set output_net [[$buffer findITerm X] getNet]
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] ne $buffer} {
      $iterm disconnect
      $iterm connect $input_net
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output_net
}

set loads {}
foreach iterm [$reset_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads [list $iterm {*}[reset_centre $iterm]]
  }
}
set load_count [llength $loads]

# The loads are cut into groups of near-equal count, each cut across the
# longer side of the group's box, so that each group is compact.
proc reset_split {members parts} {
  if {$parts == 1} {
    return [list $members]
  }
  set xs [lmap member $members { lindex $member 1 }]
  set ys [lmap member $members { lindex $member 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set members [lsort -real -index [expr {$width >= $height ? 1 : 2}] $members]
  set first_parts [expr {$parts / 2}]
  set cut [expr {round([llength $members] * double($first_parts) / $parts)}]
  concat [reset_split [lrange $members 0 [expr {$cut - 1}]] $first_parts] \
    [reset_split [lrange $members $cut end] [expr {$parts - $first_parts}]]
}

# The buffer of a group drives it from the member nearest the group's
# centre, which is a placed cell or a tile pin beside the rows.
proc reset_site {members} {
  set count [llength $members]
  set x [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 1 }]] / $count}]
  set y [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 2 }]] / $count}]
  set best [lindex $members 0]
  set best_gap inf
  foreach member $members {
    set gap [expr {abs([lindex $member 1] - $x) + abs([lindex $member 2] - $y)}]
    if {$gap < $best_gap} {
      set best $member
      set best_gap $gap
    }
  }
  lrange $best 1 2
}

set ::reset_buffers 0
proc reset_build {members level} {
  global reset_cells reset_fanout
  if {$level > 1} {
    set below [expr {int(pow($reset_fanout, $level - 1))}]
    set parts [expr {([llength $members] + $below - 1) / $below}]
    set members [lmap group [reset_split $members $parts] { reset_build $group [expr {$level - 1}] }]
  }
  lassign [reset_site $members] x y
  set block [ord::get_db_block]
  # Buffers and nets take different names, as sign-off's parasitics can't
  # tell a net from a cell of the same name.
  set name ${level}_$::reset_buffers
  incr ::reset_buffers
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $reset_cells [expr {$level - 1}]]] \
    reset_buffer_$name]
  set net [odb::dbNet_create $block reset_tree_$name]
  foreach member $members {
    [lindex $member 0] disconnect
    [lindex $member 0] connect $net
  }
  [$buffer findITerm X] connect $net
  # The input waits on the synchronizer's net until the level above takes it.
  [$buffer findITerm A] connect $::reset_net
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  list [$buffer findITerm A] $x $y
}

# tree
# As many levels as fan-out 8 needs, each level's groups as even as the
# count allows, so every load sits behind the same number of buffers.
set levels 1
while {pow($reset_fanout, $levels) < $load_count} {
  incr levels
}
if {$levels > [llength $reset_cells]} {
  error "$load_count reset loads need $levels levels, RESET_TREE_CELLS names [llength $reset_cells]"
}
reset_build $loads $levels

# kept out of repair
set tree_cells {}
set nets [list [[$reset_driver findITerm X] getNet]]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match reset_buffer_* [[$iterm getInst] getName]]} {
      [$iterm getInst] setDoNotTouch 1
      lappend tree_cells [$iterm getInst]
      lappend nets [[[$iterm getInst] findITerm X] getNet]
    }
  }
}
global_connect
puts [format "reset tree of %s: %d loads, %d levels, %d buffers (%d synthesized buffers removed)" \
  $::env(RESET_TREE_ROOT) $load_count $levels [llength $tree_cells] [llength $old_buffers]]
