# Helpers of the top's floorplans: units, grid snapping, macros by master, pins in bit order

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

# instance names of one master, in name order
proc instances_of {master_name} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

# The floorplan turns the bottom edge of the tiles and SRAMs towards the
# strip or channel that serves them, so every signal pin must lie on it.
proc require_pins_on_bottom_edge {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box yMin] != 0} {
          error "[$master getName]/[$mterm getName] is not on the bottom edge"
        }
      }
    }
  }
}

proc bits_in_order {bus} {
  set bits {}
  set width [llength [get_ports "$bus\[*\]"]]
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits [get_ports "$bus\[$bit\]"]
  }
  return $bits
}
