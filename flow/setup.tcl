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
