# Test group of a clock pin, and the mean latency of each group

proc ::ecr_clock_source {iterm} {
  foreach name {CLK A} {
    foreach input [[$iterm getInst] getITerms] {
      if {[[$input getMTerm] getName] eq $name} {
        return $input
      }
    }
  }
  return ""
}

# Root mux above a register clock pin, found up the tree; nets are memoized
proc ::ecr_group_of {iterm} {
  set trail {}
  set group ""
  while {$group eq ""} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      break
    }
    if {[dict exists $::ecr_net_group [$net getName]]} {
      set group [dict get $::ecr_net_group [$net getName]]
      break
    }
    lappend trail [$net getName]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst_name [[$driver getInst] getName]
    if {[regexp {u_clock_hub\.u_mux_(g[0-3])\.u_cell$} $inst_name -> group]} {
      break
    }
    set iterm [::ecr_clock_source $driver]
    if {$iterm eq "" || [llength $trail] > 60} {
      break
    }
  }
  foreach name $trail {
    dict set ::ecr_net_group $name $group
  }
  return $group
}

proc ::ecr_group_means {} {
  set ::ecr_net_group {}
  set sums {}
  set counts {}
  foreach pin [all_registers -edge_triggered -clock_pins -clock [get_clocks clk]] {
    if {[string match RM_* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    set group [::ecr_group_of [sta::sta_to_db_pin $pin]]
    if {$group eq "" || ![string is double -strict $arrival]} {
      continue
    }
    if {![dict exists $sums $group]} {
      dict set sums $group 0.0
    }
    dict set sums $group [expr {[dict get $sums $group] + $arrival}]
    dict incr counts $group
  }
  return [dict map {group sum} $sums {expr {$sum / [dict get $counts $group]}}]
}
