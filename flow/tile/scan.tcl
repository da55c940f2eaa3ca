# Scan flop swap: every flop becomes its mux-D scan twin

source $::env(FLOW_DIR)/common.tcl
load_checkpoint 1_floorplan

set db [ord::get_db]
set block [ord::get_db_block]
set twins [dict create {*}[string map {= " "} $::env(SCAN_TWINS)]]
set scan_enable [[$block findBTerm $::env(SCAN_ENABLE)] getNet]

# Each flop is rebuilt under its own name, so that the registers still pair
# with the RTL's. SCE takes scan_en. Until the chains are stitched after
# global placement, SCD takes the flop's own Q, so a shift holds its value.
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {![dict exists $twins [$master getName]]} {
    continue
  }
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block [$db findMaster [dict get $twins [$master getName]]] $name]
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  if {![dict exists $nets Q]} {
    dict set nets Q [odb::dbNet_create $block ${name}_scan_q]
    [$scan findITerm Q] connect [dict get $nets Q]
  }
  [$scan findITerm SCE] connect $scan_enable
  [$scan findITerm SCD] connect [dict get $nets Q]
  incr swapped
}

# every edge-triggered register is now a scan flop
set plain {}
foreach cell [all_registers -edge_triggered -cells] {
  set master [get_property [get_property $cell liberty_cell] name]
  if {$master ni [dict values $twins]} {
    lappend plain "[get_full_name $cell] ($master)"
  }
}
if {[llength $plain]} {
  error "flops without a scan twin: [lrange $plain 0 9]"
}
puts "scan flops: $swapped"

save_checkpoint 2_scan
