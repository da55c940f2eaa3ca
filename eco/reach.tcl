# ECO 2 candidates that the router could not reach on ECO 1's routed top

source $::env(FLOW_DIR)/common.tcl
source $::env(ECO_DIR)/access.tcl

read_db $::env(ECO_START)
set db [ord::get_db]
set block [ord::get_db_block]

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "no cell $name in the layout"
  }
  return $inst
}

proc read_rows {file_name} {
  set file [open $file_name]
  set rows [lmap line [split [string trim [read $file]] \n] { expr {[string trim $line] eq "" ? [continue] : $line} }]
  close $file
  return $rows
}

access_setup $::env(RECOVERY_TREES)
set blocked {}

# Each candidate takes its smallest drive, as most do in the selection.
set resized {}
foreach row [read_rows $::env(RECOVERY_CANDIDATES)] {
  set inst [find_inst [lindex $row 0]]
  set box [$inst getBBox]
  set x [$box xMin]
  set y [$box yMin]
  $inst swapMaster [$db findMaster [lindex $row 2]]
  $inst setLocation $x $y
  lappend resized [lindex $row 0]
}
index_pins $resized
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL" && ![$net isSpecial] && [is_tree $net]} {
    foreach name [cells_near $net] {
      dict set blocked $name "a moved pin beside a clock or reset wire"
    }
  }
}
foreach name $resized {
  if {[dict exists $blocked $name]} {
    continue
  }
  foreach iterm [[find_inst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [near_clock $net]} {
      dict set blocked $name "a net with a pin beside a clock wire"
      break
    }
  }
}

# buffers of the repair: both nets are routed again when one goes
set buffers 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp $::env(RECOVERY_REPAIR_NAMES) $name] || ![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
    continue
  }
  incr buffers
  foreach pin {A X} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL" && [near_clock $net]} {
      dict set blocked $name "a net with a pin beside a clock wire"
      break
    }
  }
}

set file [open $::env(RECOVERY_BLOCKED) w]
dict for {name why} $blocked {
  puts $file "$name $why"
}
close $file
puts "candidates out of the router's reach: [dict size $blocked] of [llength $resized] cells and $buffers buffers"
