# Scan chains stitched by location: eight chains, two a clock group

source [file join $::env(FLOW_DIR) setup.tcl]

set block [ecr_block]
set db [ord::get_db]

# Test clock group of each root mux in the clock hub
set group_of_mux {u_mux_g0 0 u_mux_ing 1 u_mux_g1 1 u_mux_spi 1 u_mux_g2 2 u_mux_g3 3 u_mux_div2 3}

# Walk up a flop's clock net through buffers, inverters and clock gates to
# its root mux. The branch is the first gate or mux met, with the number of
# inversions, so flops on one branch see the same clock edge.
proc clock_root {inst group_of_mux} {
  set net [[$inst findITerm CLK] getNet]
  set branch ""
  set inversions 0
  while {$net != "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver == ""} {
      return {}
    }
    set master [[$driver getMaster] getName]
    set name [$driver getName]
    if {[regexp {\.(u_mux_[a-z0-9]+)\.u_cell$} $name -> mux] && [dict exists $group_of_mux $mux]} {
      if {$branch == ""} {
        set branch $name
      }
      return [list [dict get $group_of_mux $mux] "$branch/$inversions"]
    }
    if {[string match sg13g2_slgcp* $master]} {
      if {$branch == ""} {
        set branch $name
      }
      set net [[$driver findITerm CLK] getNet]
    } elseif {[string match sg13g2_buf* $master]} {
      set net [[$driver findITerm A] getNet]
    } elseif {[string match sg13g2_inv* $master]} {
      incr inversions
      set net [[$driver findITerm A] getNet]
    } else {
      return {}
    }
  }
  return {}
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Up and down columns from west to east
set column_width [ecr_dbu 60]
proc serpentine_key {inst column_width} {
  lassign [centre $inst] x y
  set column [expr {$x / $column_width}]
  if {$column % 2} {
    set y [expr {-$y}]
  }
  return [list $column $y]
}

# Scan flops by group and branch
set flops_by_group {}
set no_root {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root $inst $group_of_mux]
  if {$root == {}} {
    lappend no_root [$inst getName]
    continue
  }
  lassign $root group branch
  dict lappend flops_by_group $group [list $branch $inst]
}
if {[llength $no_root] > 0} {
  utl::error FLW 30 "Scan flops with no root clock mux: [lrange $no_root 0 9]"
}

# The decoded scan mode, as the group 2 root mux sees it
set scan_mode [[[$block findInst u_core.u_clock_hub.u_mux_g2.u_cell] findITerm S] getNet]
set tiehi [$db findMaster sg13g2_tiehi]
set latch_master [$db findMaster sg13g2_dllrq_1]
set mux_master [$db findMaster sg13g2_mux2_1]
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report [format "%-6s %-6s %-8s %-8s %s" chain group flops latches "first / last"]

foreach group {0 1 2 3} {
  set members [dict get $flops_by_group $group]

  # Branches west to east by their centre, flops in each by serpentine
  set branch_x {}
  foreach member $members {
    lassign $member branch inst
    dict lappend branch_x $branch [lindex [centre $inst] 0]
  }
  set branches [lsort -real -index 1 [lmap {branch xs} $branch_x {
    list $branch [expr {double([tcl::mathop::+ {*}$xs]) / [llength $xs]}]
  }]]
  set ordered {}
  foreach entry $branches {
    set branch [lindex $entry 0]
    set keyed {}
    foreach member $members {
      if {[lindex $member 0] == $branch} {
        set inst [lindex $member 1]
        lappend keyed [list {*}[serpentine_key $inst $column_width] $branch $inst]
      }
    }
    # A synchronizer's first stage goes ahead of the rest of its branch, so that
    # no lockup latch follows it and its output keeps a single data load
    set first_stages {}
    set others {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      if {[string match *sync_stage1* [[lindex $item 3] getName]]} {
        lappend first_stages [lrange $item 2 3]
      } else {
        lappend others [lrange $item 2 3]
      }
    }
    lappend ordered {*}$first_stages {*}$others
  }

  set half [expr {([llength $ordered] + 1) / 2}]
  foreach chain [list [expr {2 * $group}] [expr {2 * $group + 1}]] \
      part [list [lrange $ordered 0 [expr {$half - 1}]] [lrange $ordered $half end]] {

    # A chain must not end on a synchronizer's first stage, which would
    # leave the crossing check with a scan path into the synchronizer
    set last [expr {[llength $part] - 1}]
    while {$last > 0 && [string match *sync_stage1* [[lindex $part $last 1] getName]]} {
      incr last -1
    }
    set part [concat [lreplace $part $last $last] [list [lindex $part $last]]]

    set scan_in [[[$block findInst u_pad_ing_data_$chain] findITerm p2c] getNet]
    set previous_net $scan_in
    set previous_branch ""
    set previous_clock NULL
    set latches 0
    foreach member $part {
      lassign $member branch inst
      # Lockup latch where the chain moves to another clock branch
      if {$previous_branch != "" && $branch != $previous_branch} {
        set name "u_core.scan_lockup_${chain}_$latches"
        set latch [odb::dbInst_create $block $latch_master $name]
        set tie [odb::dbInst_create $block $tiehi "${name}_tie"]
        set tie_net [odb::dbNet_create $block "${name}_reset_n"]
        set latch_net [odb::dbNet_create $block "${name}_q"]
        foreach cell [list $latch $tie] {
          $cell setLocation {*}[centre $inst]
          $cell setPlacementStatus PLACED
        }
        [$tie findITerm L_HI] connect $tie_net
        [$latch findITerm RESET_B] connect $tie_net
        [$latch findITerm D] connect $previous_net
        [$latch findITerm GATE_N] connect $previous_clock
        [$latch findITerm Q] connect $latch_net
        set previous_net $latch_net
        incr latches
      }
      [$inst findITerm SCD] connect $previous_net
      set previous_net [[$inst findITerm Q] getNet]
      if {$previous_net == "NULL"} {
        set previous_net [odb::dbNet_create $block "[$inst getName]_scan_q"]
        [$inst findITerm Q] connect $previous_net
      }
      set previous_branch $branch
      set previous_clock [[$inst findITerm CLK] getNet]
    }

    # Scan out: a mux in front of the egress pad selects the chain in scan mode
    set pad_pin [[$block findInst u_pad_eg_data_$chain] findITerm c2p]
    set functional [$pad_pin getNet]
    set mux [odb::dbInst_create $block $mux_master "u_core.scan_out_mux_$chain"]
    set out_net [odb::dbNet_create $block "u_core.scan_out_pad_$chain"]
    $pad_pin disconnect
    $pad_pin connect $out_net
    [$mux findITerm A0] connect $functional
    [$mux findITerm A1] connect $previous_net
    [$mux findITerm S] connect $scan_mode
    [$mux findITerm X] connect $out_net
    $mux setLocation {*}[centre [lindex $part end 1]]
    $mux setPlacementStatus PLACED

    puts $report [format "%-6d %-6d %-8d %-8d %s / %s" $chain $group [llength $part] $latches \
      [[lindex $part 0 1] getName] [[lindex $part end 1] getName]]
  }
}
close $report
global_connect
