# Balance between the test groups, in functional mode and in capture

# The tree stage balances each register against the latest of its clock
# within 0.3 ns, branch by branch, which leaves the group means apart: on
# the tree database of the pair-gate build group 0 averaged 0.2 ns before
# the clk mean and group 1 0.27 ns after it, and functional setup from the
# FIFO read side (group 1) into the merge window (group 0) missed by
# 1.09 ns at global route. In functional mode each group that lies early
# gets a chain of sg13g2_buf_2 right after its mux, which moves the whole
# group in every mode, until the means lie within 0.06 ns of the latest.
#
# In capture each group mux takes its own test clock pad, whose trunk
# reaches the mux earlier or later than clk's does: on the same database
# group 1 (spi_sclk) averaged 5.49 ns at the slow corner against 4.64 ns
# for group 2, and capture setup across groups missed by 1.7 ns at global
# route. In capture mode each mux that lies early gets its chain on its
# scan input (A1) alone, so functional mode keeps its balance. The SPI
# mux, a second root of group 1, is brought to group 1's mean the same way.
set block [ord::get_db_block]
if {$::env(SIGNOFF_MODE) eq "capture"} {
  set roots {g0 scan_clk0 g1 scan_clk1 spi scan_clk1 g2 scan_clk2 g3 scan_clk3}
  set mux_pin A1
} else {
  set roots {g0 clk g1 clk g2 clk g3 clk}
  set mux_pin X
}

# Root mux above a register clock pin: through buffers, inverters and gates
proc ::ecr_root_mux {iterm} {
  for {set depth 0} {$depth < 80} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[regexp {u_clock_hub\.u_mux_([a-z0-9]+)\.u_cell$} [$inst getName] -> mux]} {
      return $mux
    }
    set iterm ""
    foreach name {CLK A} {
      set input [$inst findITerm $name]
      if {$input ne "NULL"} {
        set iterm $input
        break
      }
    }
    if {$iterm eq ""} {
      return ""
    }
  }
  return ""
}

proc ::ecr_root_means {roots} {
  set sums {}
  set counts {}
  foreach {root clock_name} $roots {
    foreach pin [all_registers -edge_triggered -clock_pins -clock [get_clocks $clock_name]] {
      if {[string match RM_* [get_property [get_cells -of_objects $pin] ref_name]]} {
        continue
      }
      set arrival [get_property $pin arrival_max_rise]
      if {![string is double -strict $arrival]
          || [::ecr_root_mux [sta::sta_to_db_pin $pin]] ne $root} {
        continue
      }
      if {![dict exists $sums $root]} {
        dict set sums $root 0.0
      }
      dict set sums $root [expr {[dict get $sums $root] + $arrival}]
      dict incr counts $root
    }
  }
  return [dict map {root sum} $sums {expr {$sum / [dict get $counts $root]}}]
}

# A chain of sg13g2_buf_2 at one mux pin: in front of an input, or after
# the output, where the chain takes over every load of the mux
proc ::ecr_pin_chain {pin links name} {
  set block [ord::get_db_block]
  set net [$pin getNet]
  lassign [[$pin getInst] getLocation] x y
  if {[$pin isOutputSignal]} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  } else {
    set loads [list $pin]
  }
  foreach load $loads {
    $load disconnect
  }
  for {set link 0} {$link < $links} {incr link} {
    incr ::ecr_group_links
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] ${name}_$::ecr_group_links]
    set output [odb::dbNet_create $block ${name}_net_$::ecr_group_links]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net $output
  }
  foreach load $loads {
    $load connect $net
  }
}

# A mode can be balanced again later in the chain, and dbInst_create and
# dbNet_create return NULL on a name that is already in the block. The step
# number in every name keeps the later step's cells and nets apart.
set ::ecr_group_links 0
set mode $::env(SIGNOFF_MODE)
set step $::env(REPAIR_STEP)
set link_delay 0.12
set means [::ecr_root_means $roots]
puts "Groups in $mode before: [dict map {root mean} $means {format %.3f $mean}]"
for {set pass 0} {$pass < 6} {incr pass} {
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  set added 0
  dict for {root mean} $means {
    set lag [expr {$latest - $mean}]
    if {$lag < 0.06} {
      continue
    }
    set links [expr {min(8, max(1, int(round($lag / $link_delay))))}]
    set mux [$block findInst u_core.u_clock_hub.u_mux_$root.u_cell]
    ::ecr_pin_chain [$mux findITerm $mux_pin] $links ${mode}delay_${step}_$root
    incr added $links
  }
  if {$added == 0} {
    break
  }
  detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
  estimate_parasitics -placement
  set means [::ecr_root_means $roots]
  puts "Groups in $mode, pass $pass: $added links,\
    [dict map {root mean} $means {format %.3f $mean}]"
}
puts "Groups in $mode: $::ecr_group_links links at the muxes' $mux_pin pins"
