# ECO 1 final: fillers back in their places, new fillers and metal fill, and the final database, DEF and netlist

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/top/setup.tcl
load_clocked_checkpoint 3_route

set db [ord::get_db]
set block [ord::get_db_block]

# fillers
# Each filler of the frozen layout goes back under its own name where no
# cell now stands, and new fillers close the gaps that are left.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} {
    continue
  }
  set box [$inst getBBox]
  lappend row([$box yMin]) [list [$box xMin] [$box xMax]]
}
set file [open $results/1_patch_fillers.txt]
set restored 0
set left_out 0
while {[gets $file line] >= 0} {
  lassign $line name master_name x y orient
  set master [$db findMaster $master_name]
  set right [expr {$x + [$master getWidth]}]
  set free 1
  if {[info exists row($y)]} {
    foreach span $row($y) {
      if {[lindex $span 0] < $right && $x < [lindex $span 1]} {
        set free 0
        break
      }
    }
  }
  if {!$free} {
    incr left_out
    continue
  }
  set filler [odb::dbInst_create $block $master $name]
  $filler setOrient $orient
  $filler setLocation $x $y
  $filler setPlacementStatus PLACED
  incr restored
}
close $file
puts "fillers restored: $restored, left out: $left_out"
filler_placement -prefix $::env(FILL_PREFIX) $::env(FILL_CELLS)

# supply pins of the fillers
# The routed database was read back from the spliced DEF, which carries no
# global connection rules, so the grid's rules are given again.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

source $::env(FLOW_DIR)/metal_fill.tcl

save_checkpoint final
write_verilog -remove_cells $::env(FILL_CELLS) $results/final.v

set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
stage_reports final
