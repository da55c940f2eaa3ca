# Placement keep-outs under the clock nets' wires on the pin layers

# A new cell under or beside a clock wire on Metal1 or Metal2 reaches its
# pins by vias whose metal lands inside the clock net's spacing, since the
# router keeps no spacing to a held shape at a pin's access via, or it
# finds no access at all, since clock wires are never released. New cells
# are kept out of a strip along each such wire, as wide as the spacing (the
# net's rule's where it has one) plus a via's enclosure, while they are
# legalized.
proc add_clock_keepouts {layer_names margin} {
  set block [ord::get_db_block]
  set layers [lmap name $layer_names { [ord::get_db_tech] findLayer $name }]
  set dbu [$block getDbUnitsPerMicron]
  set keepouts {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} {
      continue
    }
    set rule [$net getNonDefaultRule]
    set shapes [odb::new_dbWireShapeItr]
    set shape [odb::new_dbShape]
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
      if {[$shape isVia] || [set layer [$shape getTechLayer]] ni $layers} {
        continue
      }
      set spacing [$layer getSpacing]
      if {$rule ne "NULL" && [set layer_rule [$rule getLayerRule $layer]] ne "NULL"} {
        set spacing [$layer_rule getSpacing]
      }
      set reach [expr {$spacing + round($margin * $dbu)}]
      set box [$shape getBox]
      lappend keepouts [odb::dbBlockage_create $block [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
        [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    }
    odb::delete_dbShape $shape
    odb::delete_dbWireShapeItr $shapes
  }
  return $keepouts
}

proc remove_clock_keepouts {keepouts} {
  foreach keepout $keepouts {
    odb::dbBlockage_destroy $keepout
  }
}
