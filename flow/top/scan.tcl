# Top scan swap: every flop of the top's own becomes its mux-D scan twin

source $::env(FLOW_DIR)/common.tcl
load_checkpoint 1_floorplan

set db [ord::get_db]
set block [ord::get_db_block]
set twins [dict create {*}[string map {= " "} $::env(SCAN_TWINS)]]
set scan_enable [[$block findBTerm $::env(SCAN_ENABLE)] getNet]

# The scan pins are new, so a flop can't simply change master: it is made
# again under its own name, which keeps it paired with its RTL register.
# SCE takes scan_en, and SCD takes the flop's own Q until the chains are
# stitched by location after global placement.
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {![dict exists $twins [$master getName]]} {
    continue
  }
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block [$db findMaster [dict get $twins [$master getName]]] $name]
  foreach {pin net} $connections {
    [$flop findITerm $pin] connect $net
  }
  set q [[$flop findITerm Q] getNet]
  if {$q eq "NULL"} {
    set q [odb::dbNet_create $block ${name}_scan_q]
    [$flop findITerm Q] connect $q
  }
  [$flop findITerm SCE] connect $scan_enable
  [$flop findITerm SCD] connect $q
  incr swapped
}

# no plain flop is left among the standard cells
foreach cell [all_registers -edge_triggered -cells] {
  set master [$db findMaster [get_property $cell ref_name]]
  if {![$master isBlock] && [$master getName] ni [dict values $twins]} {
    error "[get_full_name $cell] ([$master getName]) has no scan twin"
  }
}
puts "scan flops: $swapped"

save_checkpoint 2_scan
