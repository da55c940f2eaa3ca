# ECO 1 route: the changed nets routed around the frozen wires, in a scratch session

source $::env(FLOW_DIR)/common.tcl

# The session starts from the repaired layout's DEF, since turning wires
# into special wires crashes on a database read with read_db.
read_def $results/2_repair.def
routing_layers
set block [ord::get_db_block]

set file [open $results/2_repair_nets.txt]
set to_route [split [string trim [read $file]] \n]
close $file
foreach name $to_route {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "net $name to route is not in the layout"
  }
  if {[$net getWire] ne "NULL"} {
    error "net $name to route still has wire"
  }
}

# held wires
# The router moves loaded wires to make way for new ones. Every other
# routed net becomes special here, with its shapes as special wires, so
# the router can only route around it.
set grid [[ord::get_db_tech] getManufacturingGrid]
proc hold_net {net} {
  global grid
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  set shapes [odb::new_dbWireShapeItr]
  set shape [odb::new_dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    set box [$shape getBox]
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set origin [$via getBBox]
      odb::dbSBox_create $swire $via [expr {[$box xMin] - [$origin xMin]}] [expr {[$box yMin] - [$origin yMin]}] NONE
    } else {
      # DEF writes a special wire as a path on its centre line, which a
      # rectangle odd in both directions doesn't have. Such a patch grows by
      # one step of the manufacturing grid, only in this session.
      set right [$box xMax]
      if {[$box dx] % 2 && [$box dy] % 2} {
        incr right $grid
      }
      odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] $right [$box yMax] NONE
    }
  }
  odb::delete_dbShape $shape
  odb::delete_dbWireShapeItr $shapes
  odb::dbWire_destroy $wire
  $net setSpecial
}

# A held wire over a pin of a new cell, on the layers by which the router
# reaches pins, can shut that pin in. Such nets lose their wire and are
# routed again too. The frozen cells' pins keep the access that their old
# wires used.
set file [open $results/2_repair_cells.txt]
set new_cells [split [string trim [read $file]] \n]
close $file
set bin [expr {20 * [$block getDbUnitsPerMicron]}]
foreach name $new_cells {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$iterm getBBox]
    set pin [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    for {set x [expr {[lindex $pin 0] / $bin}]} {$x <= [lindex $pin 2] / $bin} {incr x} {
      for {set y [expr {[lindex $pin 1] / $bin}]} {$y <= [lindex $pin 3] / $bin} {incr y} {
        lappend pins($x,$y) $pin
      }
    }
  }
}

proc shuts_pin {net} {
  set shapes [odb::new_dbWireShapeItr]
  set shape [odb::new_dbShape]
  $shapes begin [$net getWire]
  set found 0
  while {!$found && [$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set layer [[$via getBottomLayer] getName]
    } else {
      set layer [[$shape getTechLayer] getName]
    }
    if {$layer ni $::env(PIN_LAYERS)} {
      continue
    }
    set box [$shape getBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    for {set x [expr {$x0 / $::bin}]} {!$found && $x <= $x1 / $::bin} {incr x} {
      for {set y [expr {$y0 / $::bin}]} {!$found && $y <= $y1 / $::bin} {incr y} {
        if {![info exists ::pins($x,$y)]} {
          continue
        }
        foreach pin $::pins($x,$y) {
          lassign $pin px0 py0 px1 py1
          if {$x0 < $px1 && $px0 < $x1 && $y0 < $py1 && $py0 < $y1} {
            set found 1
            break
          }
        }
      }
    }
  }
  odb::delete_dbShape $shape
  odb::delete_dbWireShapeItr $shapes
  return $found
}

set released 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL" && [shuts_pin $net]} {
    odb::dbWire_destroy [$net getWire]
    lappend to_route [$net getName]
    incr released
  }
}
puts "held wires over the pins of new cells, routed again: $released"

set held 0
set open_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    hold_net $net
    incr held
  } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend open_nets [$net getName]
  }
}
foreach name $open_nets {
  if {$name ni $to_route} {
    error "net $name has no wire, but the repair stage did not list it"
  }
}
puts "held nets: $held, nets to route: [llength $open_nets]"

# routes
# The held nets' special shapes are checked as such here: spacing markers
# within one of them are expected, and the spliced layout is checked whole.
global_route -congestion_report_file $reports/3_route_congestion.rpt
detailed_route -output_drc $reports/3_route_drc.rpt -droute_time_limit $::env(ROUTE_TIME_LIMIT) -verbose 1
set violations [detailed_route_num_drvs]
set antennas [check_antennas -report_file $reports/3_route_antenna.rpt]
puts "router markers, held shapes included: $violations, antenna violations: $antennas"

write_def $results/3_route_scratch.def
set file [open $results/3_route_nets.txt w]
puts $file [join $open_nets \n]
close $file
puts "stage 3_route scratch: [expr {[clock seconds] - $::stage_start}] s"
