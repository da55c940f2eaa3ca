# Pin access of the tile's LEF: a wire from outside the die to every signal pin

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(BLOCK_LEF)
set results $::env(RESULTS_DIR)
source $::env(LAYOUT_COMMANDS)

# A scratch design holds one tile, with a channel below it as wide as the
# spine's strips are at their narrowest, and one port for each signal pin of
# the tile. Each port sits 20 um east of its pin, so every wire turns in the
# channel and reaches its pin from below on the pin's own layer, as the
# top's will.
set db [ord::get_db]
set master [$db findMaster mbf_tile]
set dbu [[$db getTech] getDbUnitsPerMicron]
set channel 60.0
set shift 20.0
set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]

set pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} {
    continue
  }
  set box [[lindex [$mterm getMPins] 0] getBBox]
  lappend pins [list [$mterm getName] [$mterm getIoType] \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]]
}

set file [open $results/pin_access.v w]
puts $file "module pin_access ("
puts $file [join [lmap pin $pins { format "  %s" [string map {[ _ ] _} [lindex $pin 0]] }] ",\n"]
puts $file ");"
foreach pin $pins {
  lassign $pin name direction
  puts $file "  [expr {$direction eq "OUTPUT" ? "output" : "input"}] [string map {[ _ ] _} $name];"
}
puts $file "  mbf_tile u_tile ("
puts $file [join [lmap pin $pins { format "    .%s(%s)" [lindex $pin 0] [string map {[ _ ] _} [lindex $pin 0]] }] ",\n"]
puts $file "  );"
puts $file "endmodule"
close $file

read_verilog $results/pin_access.v
link_design pin_access
set die_width [expr {$width + 2 * $shift}]
set die_height [expr {$height + $channel}]
initialize_floorplan -site CoreSite -die_area [list 0 0 $die_width $die_height] -core_area [list 0 0 $die_width $die_height]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
set block [ord::get_db_block]
set tile [$block findInst u_tile]
$tile setOrigin [expr {round($shift * $dbu)}] [expr {round($channel * $dbu)}]
$tile setPlacementStatus FIRM

foreach pin $pins {
  lassign $pin name direction x layer
  place_pin -pin_name [string map {[ _ ] _} $name] -layer [$layer getName] \
    -location [list [expr {$x + 2 * $shift}] 0.5] -pin_size {0.20 1.00}
}

set_routing_layers -signal $::env(ROUTING_LAYERS)
global_route
detailed_route -output_drc $results/pin_access_drc.rpt -verbose 0
set violations [detailed_route_num_drvs]
set faults [wiring_faults]
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
if {$violations || $faults || $unrouted} {
  error "pin access: $violations router violations, $faults wiring faults, $unrouted nets without wire"
}
puts "PASS pin access: [llength $pins] pins reached on [lsort -unique [lmap pin $pins { [lindex $pin 3] getName }]]"
