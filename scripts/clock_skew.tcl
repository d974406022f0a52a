# Clock insertion delay at the registers of each clock or test group, one mode and corner: make clock-report

set mode $::env(ECR_MODE)
set corner $::env(ECR_CORNER)
set odb_file [file normalize $::env(ECR_ODB)]
set out_dir [file normalize $::env(ECR_OUT)]
set root [file dirname [file dirname [file normalize [info script]]]]
file mkdir $out_dir

if {![file exists $odb_file]} {
  puts stderr "clock_skew: no database at $odb_file"
  exit 1
}
define_corners $corner
source [file join $root scripts corner_liberty.tcl]
if {[catch {read_db $odb_file} message]} {
  puts stderr "clock_skew: cannot read $odb_file: $message"
  exit 1
}

set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc $root/constraints/ecr_chip.sdc
set_propagated_clock [all_clocks]

# Parasitics
if {[info exists ::env(ECR_SPEF)] && $::env(ECR_SPEF) ne ""} {
  # Parasitics older than the database belong to another layout
  if {[file mtime $::env(ECR_SPEF)] < [file mtime $odb_file]} {
    puts stderr "clock_skew: $::env(ECR_SPEF) is older than $odb_file"
    exit 1
  }
  read_spef $::env(ECR_SPEF)
  set parasitics "extracted ([file tail $::env(ECR_SPEF)])"
} else {
  if {![info exists ::env(PLATFORM_DIR)]} {
    set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/ihp-sg13g2
  }
  source [file join $root flow corner_rc.tcl]
  ecr_corner_rc $corner
  estimate_parasitics -placement
  set parasitics "estimated from placement at sign-off's RC of the $corner corner"
}

# Insertion delay alone, without derates or source latency. A generated clock keeps the latency of its
# master up to its source pin, which OpenSTA propagates itself.
unset_timing_derate
foreach clock [all_clocks] {
  if {![$clock is_generated]} {
    set_clock_latency -source 0 $clock
  }
}
sta::find_timing

# Latest arrival of a clock's rising edge at a pin, less the time of the clock edge that starts it, in ns.
# A path's tag reads "index scene transition clock edge (clock prop) ...".
proc insertion_delay {pin clock_name} {
  set waveform [[get_clocks $clock_name] waveform]
  set latest ""
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      set tag [$path tag]
      lassign $tag index scene transition name edge
      if {$name ne $clock_name || ![string match "*(clock*" $tag]} {
        continue
      }
      set edge_time [lindex $waveform [expr {$edge eq "^" ? 0 : 1}]]
      set delay [expr {([$path arrival] - $edge_time) * 1e9}]
      if {$latest eq "" || $delay > $latest} {
        set latest $delay
      }
    }
    $paths finish
  }
  return $latest
}

# Insertion delay at each clock pin of flops or latches, in a list of {delay pin}, SRAMs left out
proc clock_pin_delays {pins clock_name} {
  set delays {}
  foreach pin $pins {
    if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set delay [insertion_delay $pin $clock_name]
    if {$delay eq ""} {
      lappend ::failures "[get_full_name $pin] of $clock_name has no arrival of its clock"
      continue
    }
    lappend delays [list $delay [get_full_name $pin]]
  }
  return $delays
}

# Branch of a clock pin: the cell that drives it, the first clock gate or hub mux above it, and the hub
# mux at its root. Nets are memoized.
set branch_of_net {}
proc branch_of {pin} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
    return [list "" "" ""]
  }
  set leaf [[[$net getFirstOutput] getInst] getName]
  set trail {}
  set found [list "" ""]
  while {$net ne "NULL" && [llength $trail] < 80} {
    if {[dict exists $::branch_of_net [$net getName]]} {
      set found [dict get $::branch_of_net [$net getName]]
      break
    }
    lappend trail $net
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set name [$inst getName]
    if {[regexp {u_clock_hub\.(u_mux_\w+)\.u_cell$} $name -> mux]} {
      set found [list $name $mux]
      break
    }
    set input [$inst findITerm A]
    if {[string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
      set input [$inst findITerm CLK]
    }
    set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
  }
  # The first gate below the mux names the branch of everything under it
  set branch [lindex $found 0]
  set root [lindex $found 1]
  foreach net [lreverse $trail] {
    set driver [[$net getFirstOutput] getInst]
    if {[string match sg13g2_slgcp* [[$driver getMaster] getName]]} {
      set branch [$driver getName]
    }
    dict set ::branch_of_net [$net getName] [list $branch $root]
  }
  set first [lindex $trail 0]
  if {$first ne "" && [dict exists $::branch_of_net [$first getName]]} {
    set found [dict get $::branch_of_net [$first getName]]
  }
  return [list $leaf {*}$found]
}

# Flops of each clock, with lockup latches and SRAMs apart
set failures {}
set groups {}
set sram_lines {}
set forwarded_lines {}
set srams [get_cells -hierarchical -quiet -filter "ref_name =~ RM_IHPSG13_*"]
set roots {}
set register_lines {}
set apart_lines {}
set bar 0.4

# In MBIST mode the ingress clock mux selects clk, so ing_clk is defined but clocks nothing
set idle_clocks {mbist {ing_clk}}
set idle_lines {}
set latch_lines {}
foreach name [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  set clock [get_clocks $name]
  set source_pins [$clock sources]
  set sources [join [lmap pin $source_pins {get_full_name $pin}] " "]

  # A clock forwarded on an output port clocks no register here
  set port [get_ports -quiet $sources]
  if {$port ne "" && [get_property $port direction] eq "output"} {
    set delay [insertion_delay [lindex $source_pins 0] $name]
    lappend forwarded_lines [format "  %-12s %8s" $name [expr {$delay eq "" ? "none" : [format %.3f $delay]}]]
    continue
  }

  set delays [clock_pin_delays [all_registers -clock $clock -clock_pins -edge_triggered] $name]
  set latch_delays [lsort -real -index 0 \
    [clock_pin_delays [all_registers -clock $clock -clock_pins -level_sensitive] $name]]
  if {[llength $latch_delays] > 0} {
    lappend latch_lines [format "  %-12s %9d %8.3f %8.3f" $name [llength $latch_delays] \
      [lindex $latch_delays 0 0] [lindex $latch_delays end 0]]
  }

  foreach inst $srams {
    foreach pin [get_pins -quiet [get_full_name $inst]/*_CLK] {
      set delay [insertion_delay $pin $name]
      if {$delay ne ""} {
        lappend sram_lines [format "  %-48s %-10s %8.3f" [get_full_name $pin] $name $delay]
      }
    }
  }

  if {[llength $delays] == 0} {
    if {[dict exists $idle_clocks $mode] && $name in [dict get $idle_clocks $mode]} {
      lappend idle_lines "  $name, as expected in $mode mode"
    } else {
      lappend failures "$name ($sources) reaches no flop"
    }
    continue
  }
  set delays [lsort -real -index 0 $delays]
  set sum 0.0
  foreach entry $delays {
    set sum [expr {$sum + [lindex $entry 0]}]
  }
  set mean [expr {$sum / [llength $delays]}]
  dict set groups $name [dict create port $sources count [llength $delays] \
    min [lindex $delays 0] max [lindex $delays end] mean $mean]

  # Each register's distance from its clock's mean, by the hub mux at the root of its branch
  foreach entry $delays {
    lassign $entry delay pin_name
    lassign [branch_of [get_pins $pin_name]] leaf branch root
    set distance [expr {$delay - $mean}]
    if {[string match *u_clock_hub.div2_q* $pin_name]} {
      lappend apart_lines [format "  %-12s %+8.3f %s" $name $distance $pin_name]
      continue
    }
    lappend register_lines [format "%-12s %-12s %8.3f %+8.3f %s %s %s" $name $root $delay $distance $pin_name \
      [expr {$branch eq "" ? "-" : $branch}] [expr {$leaf eq "" ? "-" : $leaf}]]
    set key [list $name $root]
    if {![dict exists $roots $key]} {
      dict set roots $key [dict create count 0 total 0.0 early [list 1e9 ""] late [list -1e9 ""] over 0]
    }
    dict with roots $key {
      incr count
      set total [expr {$total + $delay}]
      if {$distance < [lindex $early 0]} {
        set early [list $distance $pin_name $branch $leaf]
      }
      if {$distance > [lindex $late 0]} {
        set late [list $distance $pin_name $branch $leaf]
      }
      if {abs($distance) > $bar} {
        incr over
      }
    }
  }
}

# Report
set report $out_dir/${mode}_$corner.rpt
set file [open $report w]
puts $file "Clock insertion delay at the registers, $mode mode, $corner corner (ns)"
puts $file "Database [file tail $odb_file], parasitics $parasitics, no derates, no source latency"
if {$mode in {shift capture}} {
  puts $file "Test groups 0 to 3 are clocked by scan_clk0 to scan_clk3."
}
puts $file ""
puts $file [format "%-12s %9s %8s %8s %8s %8s  %s" clock flops min mean max skew source]
dict for {name group} $groups {
  set low [lindex [dict get $group min] 0]
  set high [lindex [dict get $group max] 0]
  puts $file [format "%-12s %9d %8.3f %8.3f %8.3f %8.3f  %s" $name [dict get $group count] \
    $low [dict get $group mean] $high [expr {$high - $low}] [dict get $group port]]
}
puts $file ""
puts $file "Earliest and latest flop of each clock"
dict for {name group} $groups {
  puts $file [format "  %-12s %8.3f %s" $name {*}[dict get $group min]]
  puts $file [format "  %-12s %8.3f %s" $name {*}[dict get $group max]]
}

puts $file ""
puts $file [format "Distance from the clock's mean by root mux, bar %.1f ns (register file %s)" $bar \
  [file tail [file rootname $report]]_registers.txt]
puts $file [format "%-12s %-12s %6s %8s %8s %8s %5s" clock root flops mean earliest latest over]
set worst_distance 0.0
set over_bar 0
dict for {key entry} $roots {
  lassign $key name root
  set clock_mean [dict get $groups $name mean]
  puts $file [format "%-12s %-12s %6d %+8.3f %+8.3f %+8.3f %5d" $name [expr {$root eq "" ? "-" : $root}] \
    [dict get $entry count] [expr {[dict get $entry total] / [dict get $entry count] - $clock_mean}] \
    [lindex [dict get $entry early] 0] [lindex [dict get $entry late] 0] [dict get $entry over]]
  incr over_bar [dict get $entry over]
  foreach side {early late} {
    set worst_distance [expr {max($worst_distance, abs([lindex [dict get $entry $side] 0]))}]
  }
}
puts $file ""
puts $file "Extremes of each clock and root: distance, clock pin, branch (first gate or mux above it), driving cell"
dict for {key entry} $roots {
  foreach side {early late} {
    lassign [dict get $entry $side] distance pin_name branch leaf
    puts $file [format "  %-10s %-10s %-5s %+7.3f %s  branch %s  driver %s" {*}$key $side $distance $pin_name \
      [expr {$branch eq "" ? "-" : $branch}] [expr {$leaf eq "" ? "-" : $leaf}]]
  }
}
puts $file [format "Worst distance from a clock's mean: %.3f ns, %d registers over %.1f ns" $worst_distance \
  $over_bar $bar]
if {[llength $apart_lines] > 0} {
  puts $file "Clocked early on purpose and left out above: the egress divider"
  puts $file [join $apart_lines \n]
}
set registers_file [open [file rootname $report]_registers.txt w]
puts $registers_file [format "%-12s %-12s %8s %8s %s" clock root delay distance "pin branch driver"]
puts $registers_file [join $register_lines \n]
close $registers_file

# Clock-pin slew of every flop, latch and SRAM
set slews {}
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {[string is double -strict $slew]} {
    lappend slews [list $slew [get_full_name $pin]]
  }
}
set slews [lsort -real -decreasing -index 0 $slews]
set slew_over 0
foreach entry $slews {
  if {[lindex $entry 0] > 0.150} {
    incr slew_over
  }
}
puts $file ""
if {[llength $slews] == 0} {
  lappend failures "no clock pin has a slew"
} else {
  puts $file [format "Clock-pin slew: worst %.0f ps at %s, %d of %d pins over 150 ps" \
    [expr {1000 * [lindex $slews 0 0]}] [lindex $slews 0 1] $slew_over [llength $slews]]
  foreach entry [lrange $slews 0 4] {
    puts $file [format "  %5.0f ps  %s" [expr {1000 * [lindex $entry 0]}] [lindex $entry 1]]
  }
}

# Between groups
set names [dict keys $groups]
if {[llength $names] > 1} {
  puts $file ""
  puts $file "Difference of means, row less column"
  puts $file [format "%-12s %s" "" [join [lmap name $names {format %10s $name}] ""]]
  foreach row $names {
    set cells [lmap column $names {
      format %10.3f [expr {[dict get $groups $row mean] - [dict get $groups $column mean]}]
    }]
    puts $file [format "%-12s %s" $row [join $cells ""]]
  }
  puts $file ""
  puts $file "Latest flop of row less earliest flop of column"
  puts $file [format "%-12s %s" "" [join [lmap name $names {format %10s $name}] ""]]
  foreach row $names {
    set cells [lmap column $names {
      format %10.3f [expr {[lindex [dict get $groups $row max] 0] - [lindex [dict get $groups $column min] 0]}]
    }]
    puts $file [format "%-12s %s" $row [join $cells ""]]
  }

  set latest [lindex [lsort -real -decreasing -index 1 [lmap name $names {
    list $name [lindex [dict get $groups $name max] 0]
  }]] 0]
  set earliest [lindex [lsort -real -index 1 [lmap name $names {
    list $name [lindex [dict get $groups $name min] 0]
  }]] 0]
  set spread [expr {[lindex $latest 1] - [lindex $earliest 1]}]
  puts $file ""
  puts $file [format "Worst case across groups: %.3f, latest flop of %s less earliest of %s" \
    $spread [lindex $latest 0] [lindex $earliest 0]]
}

if {[llength $latch_lines] > 0} {
  puts $file ""
  puts $file "Lockup latches, at GATE_N"
  puts $file [format "  %-12s %9s %8s %8s" clock latches min max]
  puts $file [join $latch_lines \n]
}

if {[llength $idle_lines] > 0} {
  puts $file ""
  puts $file "Clocks with no flop"
  puts $file [join $idle_lines \n]
}

if {[llength $forwarded_lines] > 0} {
  puts $file ""
  puts $file "Forwarded clocks, at the port"
  puts $file [join $forwarded_lines \n]
}

puts $file ""
puts $file "SRAM clock pins"
if {[llength $sram_lines] == 0} {
  puts $file "  none clocked in this mode"
} else {
  puts $file [join $sram_lines \n]
}

if {[llength $failures] > 0} {
  puts $file ""
  puts $file "Failures"
  foreach failure $failures {
    puts $file "  $failure"
  }
}
close $file

puts "clock_skew: $mode mode, $corner corner, report $report"
foreach failure $failures {
  puts stderr "clock_skew: $failure"
}
exit [expr {[llength $failures] > 0}]
