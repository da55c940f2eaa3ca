# Spacing between the wires of routed nets and the clock nets' held wires

# metal boxes of a net's wire: {layer x0 y0 x1 y1}
proc metal_boxes {net} {
  set boxes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $boxes
  }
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
      foreach via_box [$via getBoxes] {
        set layer [$via_box getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
          lappend boxes [list [$layer getName] [expr {[$via_box xMin] + $dx}] [expr {[$via_box yMin] + $dy}] \
            [expr {[$via_box xMax] + $dx}] [expr {[$via_box yMax] + $dy}]]
        }
      }
    } else {
      lappend boxes [list [[$shape getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  odb::delete_dbShape $shape
  odb::delete_dbWireShapeItr $shapes
  return $boxes
}

# Every clock net with a non-default rule that is not among the routed
# nets keeps its rule's spacing from the routed nets' metal. Returns the
# number of faults and lists each in the report.
proc clock_spacing_faults {routed report_file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set bin [expr {10 * $dbu}]
  set reach [expr {2 * $dbu}]

  # routed metal by bin
  set routed_boxes 0
  foreach name $routed {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "routed net $name is not in the layout"
    }
    foreach box [metal_boxes $net] {
      lassign $box layer x0 y0 x1 y1
      for {set x [expr {($x0 - $reach) / $bin}]} {$x <= ($x1 + $reach) / $bin} {incr x} {
        for {set y [expr {($y0 - $reach) / $bin}]} {$y <= ($y1 + $reach) / $bin} {incr y} {
          lappend near($layer,$x,$y) [list $name $x0 $y0 $x1 $y1]
        }
      }
      incr routed_boxes
    }
  }

  set report [open $report_file w]
  set faults 0
  set clock_nets 0
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [$net getName] in $routed} {
      continue
    }
    incr clock_nets
    foreach box [metal_boxes $net] {
      lassign $box layer x0 y0 x1 y1
      set layer_rule [$rule getLayerRule [[ord::get_db_tech] findLayer $layer]]
      if {$layer_rule eq "NULL"} {
        continue
      }
      set space [$layer_rule getSpacing]
      set seen {}
      for {set x [expr {$x0 / $bin}]} {$x <= $x1 / $bin} {incr x} {
        for {set y [expr {$y0 / $bin}]} {$y <= $y1 / $bin} {incr y} {
          if {![info exists near($layer,$x,$y)]} {
            continue
          }
          foreach other $near($layer,$x,$y) {
            lassign $other name ox0 oy0 ox1 oy1
            set gap_x [expr {max(0, $ox0 - $x1, $x0 - $ox1)}]
            set gap_y [expr {max(0, $oy0 - $y1, $y0 - $oy1)}]
            set distance [expr {hypot($gap_x, $gap_y)}]
            if {$distance < $space && [lsearch -exact $seen $other] < 0} {
              lappend seen $other
              incr faults
              puts $report [format "%s %s %.3f um from %s, rule %.3f um, at %.3f %.3f" [$net getName] $layer \
                [expr {$distance / double($dbu)}] $name [expr {$space / double($dbu)}] [expr {$ox0 / double($dbu)}] [expr {$oy0 / double($dbu)}]]
            }
          }
        }
      }
    }
  }
  puts $report "clock nets with a rule: $clock_nets, routed metal boxes: $routed_boxes, spacing faults: $faults"
  close $report
  puts "clock spacing: $clock_nets clock nets with a rule, $routed_boxes routed metal boxes, $faults faults"
  return $faults
}
