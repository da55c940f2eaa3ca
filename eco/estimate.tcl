# Size of the ECO from the synthesized netlists: cells added and removed, nets whose pins change

source $::env(ECO_DIR)/netlist.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_functions $::env(CELL_LIBERTY)
read_netlist $::env(FROZEN_NETLIST) old
read_netlist $::env(ECO_NETLIST) new
compare_netlists
set dead [dead_cells]

# nets of the new netlist on the added cells and the changed ends, and
# nets of the frozen one on the removed cells
set nets {}
foreach name [concat $::built $::new_boundary] {
  dict for {pin net} $::new_pins($name) {
    dict set nets new:$net 1
  }
}
foreach end $::changed_ends {
  dict set nets new:[lindex $end 2] 1
}
foreach name $dead {
  dict for {pin net} $::old_pins($name) {
    if {![dict exists $nets new:$net] || ![info exists ::new_driver($net)]} {
      dict set nets old:$net 1
    }
  }
}

set report [open $::env(ESTIMATE_FILE) w]
puts $report "changed_ends [llength $::changed_ends]"
puts $report "new_registers [llength $::new_boundary]"
puts $report "removed_registers [llength $::gone_boundary]"
puts $report "new_logic_cells [llength $::built]"
puts $report "dead_logic_cells [llength $dead]"
puts $report "cells_added [expr {[llength $::built] + [llength $::new_boundary]}]"
puts $report "nets_touched [dict size $nets]"
foreach end $::changed_ends {
  puts $report "end [join [lrange $end 0 1] /]"
}
foreach name $::new_boundary {
  puts $report "register $name $::new_master($name)"
}
foreach name $::built {
  puts $report "logic $name $::new_master($name)"
}
foreach name $dead {
  puts $report "dead $name $::old_master($name)"
}
close $report
