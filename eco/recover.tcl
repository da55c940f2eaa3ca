# ECO 2 recovery on ECO 1's routed top: smaller drives in place and buffers taken out

source $::env(FLOW_DIR)/common.tcl
source $::env(ECO_DIR)/access.tcl

read_db $::env(ECO_START)
set db [ord::get_db]
set block [ord::get_db_block]

proc read_rows {file_name} {
  set file [open $file_name]
  set rows [lmap line [split [string trim [read $file]] \n] { expr {[string trim $line] eq "" ? [continue] : $line} }]
  close $file
  return $rows
}

proc write_rows {file_name rows} {
  set file [open $file_name w]
  puts $file [join $rows \n]
  close $file
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "no cell $name in the layout"
  }
  return $inst
}

# fillers and metal fill
# The final stage puts each filler back where it still fits.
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
file copy -force $::env(ECO_CLOCK_LEAF) $results/1_patch_clock_leaf.txt

# smaller drives
# Each cell keeps its lower-left corner, so the smaller one stands inside
# the old one's outline.
set moved_pins {}
foreach name [read_rows $::env(RECOVERY_CELLS)] {
  dict set moved_pins $name 1
}
set changes {}
foreach row [read_rows $::env(RECOVERY_CHANGES)] {
  lassign $row name old new
  set inst [find_inst $name]
  if {[[$inst getMaster] getName] ne $old} {
    error "$name is a [[$inst getMaster] getName], not a $old"
  }
  set master [$db findMaster $new]
  if {$master eq "NULL"} {
    error "no master $new"
  }
  set box [$inst getBBox]
  set x [$box xMin]
  set y [$box yMin]
  $inst swapMaster $master
  $inst setLocation $x $y
  set box [$inst getBBox]
  if {[$box xMin] != $x || [$box yMin] != $y} {
    error "$name moved when it took $new"
  }
  dict set changes $name [list $old $new]
}

# pin access
# A held wire on the pin layers within the margin of a moved pin can shut
# it in, since the router can't move it. Such a wire is routed again too.
# A clock net or a reset tree keeps its wires, and the router keeps no
# clock rule's spacing at a pin's access via, so a cell with a moved pin
# within the clock margin (the rule's spacing and a grid step) of their
# wires keeps its old drive, and so does a change that would route a net
# with a pin that near a clock wire.
access_setup $::env(RECOVERY_TREES)

# Nets whose hold needs their wire delay keep their wires, so a resized
# cell that would route one again keeps its drive.
set critical {}
foreach name [read_rows $::env(RECOVERY_CRITICAL)] {
  dict set critical $name 1
}

proc keep_drive {name} {
  lassign [dict get $::changes $name] old new
  set inst [find_inst $name]
  set box [$inst getBBox]
  set x [$box xMin]
  set y [$box yMin]
  $inst swapMaster [$::db findMaster $old]
  $inst setLocation $x $y
  dict unset ::changes $name
  lappend ::kept_drive $name
}

set removals {}
foreach row [read_rows $::env(RECOVERY_REMOVALS)] {
  dict set removals [lindex $row 0] $row
}
set kept_drive {}
set kept_buffers {}
for {set round 0} {$round < 10} {incr round} {
  index_pins [lmap name [dict keys $changes] { expr {[dict exists $moved_pins $name] ? $name : [continue]} }]
  set undo {}
  set released {}
  foreach net [$block getNets] {
    if {[$net getWire] eq "NULL" || [$net isSpecial]} {
      continue
    }
    set near [cells_near $net]
    if {![llength $near]} {
      continue
    }
    if {[is_tree $net]} {
      lappend undo {*}$near
    } else {
      dict set released [$net getName] $near
    }
  }

  # the nets that the changes route again, with the changes behind each
  set behind {}
  dict for {name change} $changes {
    if {![dict exists $moved_pins $name]} {
      continue
    }
    foreach iterm [[find_inst $name] getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        dict lappend behind [[$iterm getNet] getName] $name
      }
    }
  }
  dict for {name row} $removals {
    foreach net_name [lrange $row 2 3] {
      dict lappend behind $net_name "buffer $name"
    }
  }
  dict for {net_name cells} $released {
    foreach name $cells {
      dict lappend behind $net_name $name
    }
  }
  dict for {net_name names} $behind {
    if {[near_clock [$block findNet $net_name]]} {
      lappend undo {*}$names
    } elseif {[dict exists $critical [string map {\\ ""} $net_name]]} {
      lappend undo {*}[lmap name $names { expr {[string match "buffer *" $name] ? [continue] : $name} }]
    }
  }
  if {![llength $undo]} {
    break
  }
  foreach name [lsort -unique $undo] {
    if {[string match "buffer *" $name]} {
      dict unset removals [lindex $name 1]
      lappend kept_buffers [lindex $name 1]
    } elseif {[dict exists $changes $name]} {
      keep_drive $name
    }
  }
}
if {[llength $undo]} {
  error "changes still route nets beside clock or reset wires after ten rounds"
}
set released [dict keys $released]
puts "cells that keep their drive beside clock or reset wires: [llength $kept_drive], buffers kept: [llength $kept_buffers],\
  held wires near moved pins: [llength $released]"
write_rows $results/2_repair_changes.txt [lmap {name change} $changes { string cat $name " " [join $change] }]
write_rows $results/2_repair_cells.txt [lmap name [dict keys $changes] { expr {[dict exists $moved_pins $name] ? $name : [continue]} }]

# buffers taken out
# The loads move to the buffer's input net, and the output net goes.
set removed {}
set joined {}
set gone {}
dict for {key row} $removals {
  lassign $row name master source sink
  set inst [find_inst $name]
  set from [$block findNet $source]
  set to [$block findNet $sink]
  if {$from eq "NULL" || $to eq "NULL" || [[$inst findITerm A] getNet] ne $from || [[$inst findITerm X] getNet] ne $to} {
    error "$name does not join $source to $sink"
  }
  if {[llength [$to getBTerms]]} {
    error "$sink of $name reaches a port"
  }
  foreach iterm [$to getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $from
    }
  }
  odb::dbInst_destroy $inst
  lappend gone [$to getName]
  odb::dbNet_destroy $to
  lappend removed $name
  lappend joined [$from getName]
}
write_rows $results/2_repair_removed.txt $removed

# wires to route again
set to_route {}
foreach name [dict keys $changes] {
  if {![dict exists $moved_pins $name]} {
    continue
  }
  foreach iterm [[find_inst $name] getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      lappend to_route [[$iterm getNet] getName]
    }
  }
}
set to_route [lmap name [lsort -unique [concat $to_route $joined $released]] { expr {$name in $gone ? [continue] : $name} }]
foreach name $to_route {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "net $name to route is not in the layout"
  }
  if {[is_tree $net]} {
    error "net $name of a clock or reset tree would be routed again"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
write_rows $results/2_repair_nets.txt $to_route
puts "cells resized: [dict size $changes], buffers taken out: [llength $removed], nets to route: [llength $to_route]"

check_placement -verbose
save_checkpoint 2_repair
