# Checks of a layout stage for CI: constraints, macros and supplies

source $::env(FLOW_DIR)/common.tcl

# The constraints are read as in every stage: a name that matches nothing
# stops the run here.
load_checkpoint $::env(CHECK_STAGE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set faults {}

# endpoints
with_output_to_variable gaps { check_setup -unconstrained_endpoints -no_clock }
if {[string trim $gaps] ne ""} {
  puts $gaps
  lappend faults "unconstrained endpoints or unclocked registers"
}

# macros
# Fixed, inside the core, on the manufacturing grid, in an allowed
# orientation, and clear of each other.
set grid [expr {round([[[ord::get_db] getTech] getManufacturingGrid])}]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    lappend faults "macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend faults "macro $name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni $::env(MACRO_ORIENTATIONS)} {
    lappend faults "macro $name is in [$inst getOrient]"
  }
  foreach other $macros {
    set them [$other getBBox]
    if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
      lappend faults "macros $name and [$other getName] overlap"
    }
  }
  lappend macros $inst
}
puts "macros checked: [llength $macros]"

# supplies
# Every supply pin of every cell and macro is on its net, and each net's
# grid is one connected piece.
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [$iterm getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      incr open
      if {$open <= 10} {
        puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
if {$open} {
  lappend faults "$open supply pins unconnected"
}
foreach net $::env(SUPPLY_NETS) {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend faults "grid of $net: $message"
  }
}

if {[llength $faults]} {
  error "[llength $faults] faults in $::env(CHECK_STAGE): [join $faults {; }]"
}
puts "checks of $::env(CHECK_STAGE): clean"
