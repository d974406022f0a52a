# Signal nets with a pin that no wire reaches

# A routed cell that legalization moves keeps its old wires, and the router
# can end a round at no violation without reaching the moved pins again
# (release 1.2: 29 nets). A pin counts as reached when a wire or via shape on
# one of the pin's layers overlaps the pin's box.
proc ecr_wire_shapes {net} {
  set shapes {}
  set path_iterator [odb::dbWirePathItr]
  $path_iterator begin [$net getWire]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  while {[$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend shapes [list [[$via getBottomLayer] getName] {*}$box] [list [[$via getTopLayer] getName] {*}$box]
      } else {
        lappend shapes [list [[$shape getTechLayer] getName] {*}$box]
      }
    }
  }
  return $shapes
}

proc ecr_pin_reached {iterm shapes} {
  set box [$iterm getBBox]
  set layers {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach geometry [$mpin getGeometry] {
      if {[$geometry getTechLayer] ne "NULL"} {
        dict set layers [[$geometry getTechLayer] getName] 1
      }
    }
  }
  foreach shape $shapes {
    lassign $shape layer x0 y0 x1 y1
    if {[dict exists $layers $layer] && $x0 <= [$box xMax] && $x1 >= [$box xMin]
        && $y0 <= [$box yMax] && $y1 >= [$box yMin]} {
      return 1
    }
  }
  return 0
}

# Nets with a wire and a pin off it, as a dict of net name to pins
proc ecr_open_nets {} {
  set open {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      continue
    }
    set shapes [ecr_wire_shapes $net]
    foreach iterm [$net getITerms] {
      if {![ecr_pin_reached $iterm $shapes]} {
        dict lappend open [$net getName] "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $open
}
