# Beam tile scan chains, stitched by location on the global placement

source $::env(FLOW_DIR)/common.tcl
load_checkpoint 4_global_place

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)
set scan_masters [lmap pair $::env(SCAN_TWINS) { lindex [split $pair =] 1 }]

# flops at their centres, in microns
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} {
    continue
  }
  set box [$inst getBBox]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
set count [llength $flops]
if {$count < 2 * $chains} {
  error "$count scan flops for $chains chains"
}

# One half of a strip as a serpentine: bands across it, each swept in x, the
# sweeps alternating so that the band at the north end runs west to east.
# Bands of sqrt(3 h w / n) are the height at which the sweeps and the steps
# within a band cost about the same wire.
proc serpentine {points upward} {
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  set bottom [tcl::mathfunc::min {*}$ys]
  set height [expr {max([tcl::mathfunc::max {*}$ys] - $bottom, 1.0)}]
  set width [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], 1.0)}]
  set band [expr {sqrt(3.0 * $height * $width / [llength $points])}]
  set bands [expr {max(1, round($height / $band))}]
  set rows [lrepeat $bands {}]
  foreach point $points {
    set row [expr {min($bands - 1, int(([lindex $point 2] - $bottom) / $height * $bands))}]
    lset rows $row [linsert [lindex $rows $row] end $point]
  }
  set order {}
  for {set row 0} {$row < $bands} {incr row} {
    set index [expr {$upward ? $row : $bands - 1 - $row}]
    set eastward [expr {($bands - 1 - $index) % 2 == 0}]
    lappend order {*}[lsort -real -index 1 -[expr {$eastward ? "increasing" : "decreasing"}] [lindex $rows $index]]
  }
  return $order
}

# chains
# Flops are split into strips of equal count from west to east, chain i in
# strip i, so the lengths differ by one flop at most. A chain runs north
# through the strip's west half and back south through its east half, so it
# starts and ends near the pins on the south edge.
set flops [lsort -real -index 1 $flops]
set orders {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set strip [lrange $flops [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
  set strip [lsort -real -index 1 $strip]
  set half [expr {[llength $strip] / 2}]
  lappend orders [concat [serpentine [lrange $strip 0 $half-1] 1] [serpentine [lrange $strip $half end] 0]]
}

# Each SCD leaves the flop's own Q and takes the Q before it, the first one
# the scan input. The scan output's buffer, which synthesis tied low, takes
# the last Q.
set tied {}
set wire 0.0
for {set chain 0} {$chain < $chains} {incr chain} {
  set input [$block findBTerm $::env(SCAN_IN)\[$chain\]]
  set output [$block findBTerm $::env(SCAN_OUT)\[$chain\]]
  if {$input eq "NULL" || $output eq "NULL"} {
    error "no scan ports for chain $chain"
  }
  set previous [$input getNet]
  lassign [$input getFirstPinLocation] ok x y
  set at [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  foreach flop [lindex $orders $chain] {
    lassign $flop inst x y
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous
    set previous [[$inst findITerm Q] getNet]
    set wire [expr {$wire + abs($x - [lindex $at 0]) + abs($y - [lindex $at 1])}]
    set at [list $x $y]
  }

  set driver [$output getNet]
  set buffer {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq "" || ![get_property [get_lib_cells [[$buffer getMaster] getName]] is_buffer]} {
    error "$::env(SCAN_OUT)\[$chain\] is not driven by a buffer"
  }
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      lappend tied [$iterm getNet]
      $iterm disconnect
      $iterm connect $previous
    }
  }
  lassign [$output getFirstPinLocation] ok x y
  set wire [expr {$wire + abs(double($x) / $dbu - [lindex $at 0]) + abs(double($y) / $dbu - [lindex $at 1])}]
}

# tie cells left without a load
foreach net [lsort -unique $tied] {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach iterm [$net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $net
  }
}

# The chains are declared to the database as DEF scan chains, in their
# order, and listed for the shift simulation. Each chain is a partition of
# its own, which OpenROAD's DEF reader needs.
set declaration [file join $results scan_chains.def]
set file [open $declaration w]
puts $file "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"\[\]\" ;"
puts $file "DESIGN [$block getName] ;\nUNITS DISTANCE MICRONS $dbu ;"
puts $file "SCANCHAINS $chains ;"
for {set chain 0} {$chain < $chains} {incr chain} {
  puts $file "- chain_$chain\n  + START PIN $::env(SCAN_IN)\[$chain\]\n  + ORDERED"
  foreach flop [lindex $orders $chain] {
    puts $file "    [[lindex $flop 0] getName] ( IN SCD ) ( OUT Q )"
  }
  puts $file "  + STOP PIN $::env(SCAN_OUT)\[$chain\]\n  + PARTITION chain_$chain ;"
}
puts $file "END SCANCHAINS\nEND DESIGN"
close $file
read_def -incremental $declaration

set file [open [file join $results scan_chains.txt] w]
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set order [lindex $orders $chain]
  lappend lengths [llength $order]
  puts $file "chain $chain $::env(SCAN_IN)\[$chain\] $::env(SCAN_OUT)\[$chain\] [llength $order]"
  foreach flop $order {
    puts $file [[lindex $flop 0] getName]
  }
}
close $file

set declared [llength [[$block getDft] getScanChains]]
if {$declared != $chains || [tcl::mathop::+ {*}$lengths] != $count
    || [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  error "chains: $declared declared, lengths $lengths for $count flops"
}
puts [format "scan chains: %d, lengths %s, %d flops, %.0f um of stitching wire" $chains $lengths $count $wire]

save_checkpoint 5_stitch
