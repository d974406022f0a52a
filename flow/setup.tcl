# Helpers shared by the flow hooks

proc ecr_block {} {
  return [ord::get_db_block]
}

proc ecr_dbu {microns} {
  return [expr {int(round($microns * [[ecr_block] getDbUnitsPerMicron]))}]
}

proc ecr_microns {dbu} {
  return [expr {double($dbu) / [[ecr_block] getDbUnitsPerMicron]}]
}

# Core box in microns: llx lly urx ury
proc ecr_core_box {} {
  set box [[ecr_block] getCoreArea]
  return [list [ecr_microns [$box xMin]] [ecr_microns [$box yMin]] \
    [ecr_microns [$box xMax]] [ecr_microns [$box yMax]]]
}

# Instances whose master and name match the two glob patterns
proc ecr_find_insts {master_pattern {name_pattern *}} {
  set found {}
  foreach inst [[ecr_block] getInsts] {
    if {[string match $master_pattern [[$inst getMaster] getName]]
        && [string match $name_pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# Bus bit from the end of an instance name (u_pad_ing_data_7 gives 7)
proc ecr_trailing_index {inst} {
  if {[regexp {(\d+)\D*$} [$inst getName] -> index]} {
    return $index
  }
  return -1
}

proc ecr_by_index {a b} {
  return [expr {[ecr_trailing_index $a] - [ecr_trailing_index $b]}]
}

# Fence for legalization: the box snapped inwards to sites and rows, so that
# legalization leaves no cell straddling an edge, an inclusive region and
# group of that name, and each cell moved into it (to its x in x_of if given)
proc ecr_fence {name llx lly urx ury cells {x_of {}}} {
  set block [ecr_block]
  set row_height 3.78
  lassign [ecr_core_box] core_llx core_lly
  set llx [expr {$core_llx + 0.48 * ceil(($llx - $core_llx) / 0.48)}]
  set urx [expr {$core_llx + 0.48 * floor(($urx - $core_llx) / 0.48)}]
  set lly [expr {$core_lly + $row_height * ceil(($lly - $core_lly) / $row_height)}]
  set ury [expr {$core_lly + $row_height * floor(($ury - $core_lly) / $row_height)}]

  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [ecr_dbu $llx] [ecr_dbu $lly] [ecr_dbu $urx] [ecr_dbu $ury]
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]
  foreach cell $cells {
    $group addInst $cell
    lassign [$cell getLocation] x y
    if {[dict exists $x_of $cell]} {
      set x [dict get $x_of $cell]
    }
    set x [expr {min(max($x, [ecr_dbu $llx]), [ecr_dbu $urx] - [[$cell getMaster] getWidth])}]
    set y [expr {min(max($y, [ecr_dbu $lly]), [ecr_dbu $ury] - [[$cell getMaster] getHeight])}]
    $cell setLocation $x $y
  }
  return [list $llx $lly $urx $ury]
}
