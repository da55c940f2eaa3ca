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
# A special wire loses its net's non-default rule, so a clock net's wider
# spacing is kept by an obstruction around each of its shapes, as wide as
# the rule's spacing exceeds the layer's. Without it, new wires ran beside
# the clock trunks at the minimum spacing. The router keeps no spacing to
# an obstruction at a pin's access via: the patch keeps new cells away
# from clock wires, and a frozen pin keeps the access that met the rule.
set grid [[ord::get_db_tech] getManufacturingGrid]
proc keep_spacing {rule layer x0 y0 x1 y1} {
  if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
    return
  }
  set layer_rule [$rule getLayerRule $layer]
  if {$layer_rule eq "NULL"} {
    return
  }
  set space [expr {[$layer_rule getSpacing] - [$layer getSpacing]}]
  if {$space > 0} {
    odb::dbObstruction_create $::block $layer [expr {$x0 - $space}] [expr {$y0 - $space}] \
      [expr {$x1 + $space}] [expr {$y1 + $space}]
  }
}

# The resets' buffer trees, from the pins to the bypass muxes and from
# there to every flop of the block, have long runs that picked up coupling
# from new wires beside them, which moved every tile's reset by up to
# 0.09 ns. Their shapes keep the new wires one spacing further off, as if
# they had a rule of twice the spacing. So do the clock nets without a
# rule, the tree's leaves, which gained up to 10 fF from new wires at the
# minimum spacing.
proc tree_of {root} {
  if {[string first / $root] < 0} {
    set port [$::block findBTerm $root]
    if {$port eq "NULL"} {
      error "no port $root at the root of a held tree"
    }
    set nets [list [$port getNet]]
  } else {
    lassign [split $root /] inst_name pin
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} {
      error "no cell $inst_name at the root of a held tree"
    }
    set nets [list [[$inst findITerm $pin] getNet]]
  }
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set load [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|dlygate)} [[$load getMaster] getName]]} {
        set output [[$load findITerm X] getNet]
        if {$output ne "NULL" && $output ni $nets} {
          lappend nets $output
        }
      }
    }
  }
  return $nets
}
set wide {}
foreach root $::env(WIDE_TREES) {
  foreach net [tree_of $root] {
    dict set wide [$net getName] 1
  }
}
puts "nets of the resets' trees held one spacing wider: [dict size $wide]"

proc keep_away {layer x0 y0 x1 y1} {
  if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
    return
  }
  set space [$layer getSpacing]
  odb::dbObstruction_create $::block $layer [expr {$x0 - $space}] [expr {$y0 - $space}] \
    [expr {$x1 + $space}] [expr {$y1 + $space}]
}

proc hold_net {net} {
  global grid
  set rule [$net getNonDefaultRule]
  set away [expr {[dict exists $::wide [$net getName]] || ([$net getSigType] eq "CLOCK" && $rule eq "NULL")}]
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
      set dx [expr {[$box xMin] - [$origin xMin]}]
      set dy [expr {[$box yMin] - [$origin yMin]}]
      odb::dbSBox_create $swire $via $dx $dy NONE
      foreach via_box [$via getBoxes] {
        set box_coordinates [list [expr {[$via_box xMin] + $dx}] [expr {[$via_box yMin] + $dy}] \
          [expr {[$via_box xMax] + $dx}] [expr {[$via_box yMax] + $dy}]]
        if {$rule ne "NULL"} {
          keep_spacing $rule [$via_box getTechLayer] {*}$box_coordinates
        }
        if {$away} {
          keep_away [$via_box getTechLayer] {*}$box_coordinates
        }
      }
    } else {
      # DEF writes a special wire as a path on its centre line, which a
      # rectangle odd in both directions doesn't have. Such a patch grows by
      # one step of the manufacturing grid, only in this session.
      set right [$box xMax]
      if {[$box dx] % 2 && [$box dy] % 2} {
        incr right $grid
      }
      odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] $right [$box yMax] NONE
      if {$rule ne "NULL"} {
        keep_spacing $rule [$shape getTechLayer] [$box xMin] [$box yMin] $right [$box yMax]
      }
      if {$away} {
        keep_away [$shape getTechLayer] [$box xMin] [$box yMin] $right [$box yMax]
      }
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

# Clock nets are never released, since the frozen tree keeps its wires.
set released 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] ne "CLOCK" && [$net getWire] ne "NULL" && [shuts_pin $net]} {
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

# antennas
# Diodes go in beside the gates of routed nets that come within the margin
# of a ratio, with every placed cell locked so that none moves, and the
# router joins them. Sign-off's deck reads some ratios higher than the
# router does, hence the margin. The splice carries the diodes into the
# layout as new cells.
set antennas [check_antennas -report_file $reports/3_route_antenna_first.rpt]
puts "antenna violations after the first route: $antennas"
lassign $::env(ANTENNA_CELL) antenna_master antenna_pin
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
repair_antennas $antenna_master -ratio_margin $::env(ANTENNA_MARGIN)
if {[llength [$block getInsts]] > [dict size $cells_before]} {
  detailed_route -output_drc $reports/3_route_drc.rpt -droute_time_limit $::env(ROUTE_TIME_LIMIT) -verbose 1
}
set diodes {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name]} {
    $inst setPlacementStatus [dict get $cells_before $name]
    continue
  }
  if {[[$inst getMaster] getName] ne $antenna_master} {
    error "antenna repair added $name, a [[$inst getMaster] getName]"
  }
  set net [[$inst findITerm $antenna_pin] getNet]
  if {$net eq "NULL" || [$net getName] ni $open_nets} {
    error "diode $name is not on a routed net"
  }
  lappend diodes $name
}
set violations [detailed_route_num_drvs]
set antennas [check_antennas -report_file $reports/3_route_antenna.rpt]
puts "router markers, held shapes included: $violations, antenna violations: $antennas, diodes added: [llength $diodes]"

write_def $results/3_route_scratch.def
set file [open $results/3_route_diodes.txt w]
puts $file [join $diodes \n]
close $file
set file [open $results/3_route_nets.txt w]
puts $file [join $open_nets \n]
close $file
puts "stage 3_route scratch: [expr {[clock seconds] - $::stage_start}] s"
