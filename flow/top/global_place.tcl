# Top global placement, with the ports buffered and the tie cells at their pins

source $::env(FLOW_DIR)/common.tcl
load_checkpoint 3_pdn

# ports
# Every switching port gets its own buffer. scan_en and scan_mode are under
# case analysis, which buffer_ports passes over, so theirs are put in by
# hand; the design-rule repair then builds scan_en's tree. The scan inputs
# and outputs get theirs when the chains are stitched.
buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER)
foreach port {scan_en scan_mode} {
  insert_buffer -net $port -buffer_cell $::env(PORT_BUFFER) -buffer_name ${port}_buffer -net_name ${port}_tree
}

# advance copies
# A tile's feed_advance drives its clock-gate enables directly and has
# 1.5 ns of the cycle, while the copy's own input has the whole cycle. So
# each tile's copy is fixed in the free row nearest its tile's pin, and the
# long wire from the advance logic ends on the copy's input.
set block [ord::get_db_block]
foreach tile [$block getInsts] {
  if {[[$tile getMaster] getName] ne "mbf_tile"} {
    continue
  }
  set net [[$tile findITerm $::env(ADVANCE_PIN)] getNet]
  set copy {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set copy [$iterm getInst]
    }
  }
  if {$copy eq "" || ![[$copy getMaster] isSequential]} {
    error "[$tile getName]/$::env(ADVANCE_PIN) is not driven by a register"
  }
  set pin [[$tile findITerm $::env(ADVANCE_PIN)] getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set width [[$copy getMaster] getWidth]
  set nearest {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] > $pin_x - $width || [$box xMax] < $pin_x + $width} {
      continue
    }
    set gap [expr {abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
    if {![llength $nearest] || $gap < [lindex $nearest 1]} {
      set nearest [list $row $gap]
    }
  }
  if {![llength $nearest]} {
    error "no row beside [$tile getName]/$::env(ADVANCE_PIN)"
  }
  set row [lindex $nearest 0]
  set site [[$row getSite] getWidth]
  lassign [$row getOrigin] row_x row_y
  set x [expr {$row_x + round(($pin_x - $width / 2 - $row_x) / double($site)) * $site}]
  $copy setOrient [$row getOrient]
  $copy setLocation $x $row_y
  $copy setPlacementStatus FIRM
  puts [format "%s at %.2f %.2f um, %.2f um from %s/%s" [$copy getName] [ord::dbu_to_microns $x] \
    [ord::dbu_to_microns $row_y] [ord::dbu_to_microns [lindex $nearest 1]] [$tile getName] $::env(ADVANCE_PIN)]
}

# synchronizers
# The wire between a reset synchronizer's two stages stays one net, which
# the timing-driven placement would otherwise buffer.
set synchronizer_nets [get_nets -quiet *.first_q]
if {[llength $synchronizer_nets] != 2} {
  error "[llength $synchronizer_nets] synchronizer nets found, 2 expected"
}
set_dont_touch $synchronizer_nets

# unit regions
# A region that the floorplan drew for a unit is named after it, and the
# unit's cells join it here, after scan has replaced the flops. So do the
# buffers of the ports that REGION_PORTS gives the unit, which would
# otherwise spill out of a full region into the next strip. With
# REGION_CONES, so does the logic between those ports and the first
# registers, which synthesis may have put outside the unit's module.
set region_ports [expr {[info exists ::env(REGION_PORTS)] ? $::env(REGION_PORTS) : {}}]
set region_cones [expr {[info exists ::env(REGION_CONES)] && $::env(REGION_CONES)}]
foreach region [$block getRegions] {
  set unit [regsub {_region$} [$region getName] ""]
  set group [odb::dbGroup_create $region ${unit}_group]
  set members {}
  foreach inst [$block getInsts] {
    if {[string equal -length [string length $unit.] $unit. [$inst getName]]} {
      lappend members $inst
    }
  }
  set buffers 0
  set cone_cells {}
  foreach {port_unit pattern} $region_ports {
    if {$port_unit ne $unit} {
      continue
    }
    foreach port [get_ports $pattern] {
      foreach iterm [[$block findNet [get_full_name $port]] getITerms] {
        lappend members [$iterm getInst]
        incr buffers
      }
      if {!$region_cones || [get_property $port direction] ne "input"} {
        continue
      }
      set nets [list [$block findNet [get_full_name $port]]]
      while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          if {![$iterm isInputSignal] || [[$inst getMaster] isBlock] || [[$inst getMaster] isSequential]
              || [dict exists $cone_cells [$inst getName]]} {
            continue
          }
          dict set cone_cells [$inst getName] 1
          lappend members $inst
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend nets [$output getNet]
            }
          }
        }
      }
    }
  }
  if {![llength $members]} {
    error "no cell of $unit for [$region getName]"
  }
  foreach inst [lsort -unique $members] {
    $group addInst $inst
  }
  puts "[$region getName]: [llength [lsort -unique $members]] cells, $buffers of them port buffers, [dict size $cone_cells] in the ports' input cones"
}

global_placement -timing_driven -density $::env(PLACE_DENSITY)

# tie-offs
# The SRAM wrappers tie about 220 pins of each SRAM. Each of these gets a
# tie cell of its own beside the pin, not a constant net across the strip.
repair_tie_fanout

save_checkpoint 4_1_global_place
