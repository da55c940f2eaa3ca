# Metal fill of a routed level, by the platform's fill rules

set block [ord::get_db_block]
set die [$block getDieArea]
set margin $::env(FILL_MARGIN)
set fill_area [list \
  [expr {[ord::dbu_to_microns [$die xMin]] + $margin}] [expr {[ord::dbu_to_microns [$die yMin]] + $margin}] \
  [expr {[ord::dbu_to_microns [$die xMax]] - $margin}] [expr {[ord::dbu_to_microns [$die yMax]] - $margin}]]
density_fill -rules $::env(FILL_RULES) -area $fill_area

# The rules fill every metal up to TopMetal2. Fill on a layer that this
# level does not own is taken out again.
set removed 0
foreach fill [$block getFills] {
  if {[[$fill getTechLayer] getName] ni $::env(FILL_LAYERS)} {
    odb::dbFill_destroy $fill
    incr removed
  }
}

# fill per layer
set die_area [expr {[ord::dbu_to_microns [$die dx]] * [ord::dbu_to_microns [$die dy]]}]
foreach layer $::env(FILL_LAYERS) {
  set shapes($layer) 0
  set area($layer) 0.0
}
foreach fill [$block getFills] {
  set layer [[$fill getTechLayer] getName]
  set box [$fill getRect]
  incr shapes($layer)
  set area($layer) [expr {$area($layer) + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
}
foreach layer $::env(FILL_LAYERS) {
  puts [format "metal fill %s: %d shapes, %.0f um2, %.1f%% of the die" \
    $layer $shapes($layer) $area($layer) [expr {100.0 * $area($layer) / $die_area}]]
}
puts "metal fill removed from other layers: $removed shapes"
