# Capture paths between test groups by start and end unit: make group-paths

set root [file dirname [file dirname [file normalize [info script]]]]

# Units
# A unit is the instance or generate block path below u_core to two levels. Clock gates, synchronizers
# and clock muxes count with the block around them, and numbered copies (u_bank0 to u_bank7, g_bank[0]
# to g_bank[7]) share one unit, with the number replaced by *.
proc shared_cell_instances {root} {
  set names {}
  foreach file [glob $root/rtl/*.sv] {
    set handle [open $file]
    set text [read $handle]
    close $handle
    set pattern {\m(?:ecr_clock_gate|ecr_sync|ecr_reset_sync|ecr_clock_mux)\M[^;]*?\m(u_\w+)\s*\(}
    foreach {- name} [regexp -all -inline $pattern $text] {
      dict set names $name 1
    }
  }
  return $names
}

proc unit_of {instance shared} {
  set levels [split $instance .]
  if {[lindex $levels 0] ne "u_core"} {
    return [lindex $levels 0]
  }
  set unit {}
  foreach level [lrange $levels 1 end-1] {
    if {[llength $unit] == 2 || [dict exists $shared [regsub {\[\d+\]$} $level {}]]} {
      break
    }
    lappend unit [regsub {\d+(\]?)$} $level {*\1}]
  }
  if {[llength $unit] == 0} {
    return u_core
  }
  return [join $unit .]
}

# Table of both corners, under tclsh: group_paths.tcl SETUP_BAR HOLD_BAR TABLE SLOW_FILE FAST_FILE
if {![info exists ::env(ECR_CORNER)]} {
  lassign $argv setup_bar hold_bar table_file slow_file fast_file
  if {[llength $argv] != 5 || ![string is double -strict $setup_bar]
      || ![string is double -strict $hold_bar]} {
    puts stderr "group_paths: expected SETUP_BAR HOLD_BAR TABLE SLOW_FILE FAST_FILE, got '$argv'"
    exit 2
  }

  set rows [dict create]
  set headers {}
  foreach corner {slow fast} file [list $slow_file $fast_file] {
    if {![file exists $file]} {
      puts stderr "group_paths: no endpoints of the $corner corner at $file"
      exit 2
    }
    set handle [open $file]
    set lines [split [string trimright [read $handle] \n] \n]
    close $handle
    if {[lindex $lines end] ne "# complete"} {
      puts stderr "group_paths: $file ends before its last line, the $corner session did not finish"
      exit 2
    }
    foreach line [lrange $lines 0 end-1] {
      if {[string match "# *" $line]} {
        lappend headers "$corner: [string range $line 2 end]"
        continue
      }
      set fields [split $line \t]
      lassign $fields check launch capture start end pin slack
      if {[llength $fields] != 7 || $check ni {setup hold} || ![string is double -strict $slack]} {
        puts stderr "group_paths: cannot read '$line' in $file"
        exit 2
      }
      set key [list $launch $capture $start $end]
      set bar [expr {$check eq "setup" ? $setup_bar : $hold_bar}]
      set cell $corner,$check
      dict set rows $key $cell pins $pin 1
      if {![dict exists $rows $key $cell worst] || $slack < [dict get $rows $key $cell worst]} {
        dict set rows $key $cell worst $slack
      }
      if {$slack < 0} {
        dict set rows $key $cell failing $pin 1
      }
      if {$slack < $bar} {
        dict set rows $key $cell under $pin 1
      }
    }
  }

  proc figure {rows key cell} {
    if {![dict exists $rows $key $cell]} {
      return "no path"
    }
    set counts {}
    foreach kind {failing under pins} {
      set count 0
      if {[dict exists $rows $key $cell $kind]} {
        set count [dict size [dict get $rows $key $cell $kind]]
      }
      lappend counts $count
    }
    format "%.3f (%s)" [dict get $rows $key $cell worst] [join $counts " / "]
  }

  proc worst_setup {rows key} {
    foreach cell {slow,setup fast,setup slow,hold fast,hold} {
      if {[dict exists $rows $key $cell]} {
        return [dict get $rows $key $cell worst]
      }
    }
  }

  set order [lsort -command {apply {{a b} {
    upvar rows rows
    foreach index {0 1} {
      if {[lindex $a $index] != [lindex $b $index]} {
        return [expr {[lindex $a $index] < [lindex $b $index] ? -1 : 1}]
      }
    }
    set difference [expr {[worst_setup $rows $a] - [worst_setup $rows $b]}]
    expr {$difference < 0 ? -1 : ($difference > 0 ? 1 : [string compare $a $b])}
  }}} [dict keys $rows]]

  set table [open $table_file w]
  puts $table ".. list-table:: Capture paths between test groups: worst slack in ns (endpoints below zero, below"
  puts $table "   the bar and in all), setup bar $setup_bar ns, hold bar $hold_bar ns"
  puts $table "   :header-rows: 1\n"
  foreach heading {Groups "Start unit" "End unit" "Setup, slow" "Setup, fast" "Hold, slow" "Hold, fast"} {
    puts $table [expr {$heading eq "Groups" ? "   * - $heading" : "     - $heading"}]
  }
  foreach key $order {
    lassign $key launch capture start end
    puts $table "   * - $launch to $capture"
    puts $table "     - $start"
    puts $table "     - $end"
    foreach cell {slow,setup fast,setup slow,hold fast,hold} {
      puts $table "     - [figure $rows $key $cell]"
    }
  }
  close $table

  foreach line $headers {
    puts $line
  }
  puts "group-paths: [dict size $rows] rows in $table_file"
  exit 0
}

# One corner, under openroad
set corner $::env(ECR_CORNER)
set odb_file [file normalize $::env(ECR_ODB)]
set out_file [file normalize $::env(ECR_OUT)]
file delete $out_file
if {![file exists $odb_file]} {
  puts stderr "group_paths: no database at $odb_file"
  exit 2
}

define_corners $corner
source [file join $root scripts corner_liberty.tcl]
read_db $odb_file
set ::SIGNOFF_MODE capture
set ::clock_tree_built 1
read_sdc $root/constraints/ecr_chip.sdc
set_propagated_clock [all_clocks]

# Parasitics from an extraction of a routed layout where ECR_SPEF names one (sign-off's own
# file of this corner), else from the stored global routes at sign-off's RC, as the route gate
# times them
if {[info exists ::env(ECR_SPEF)] && $::env(ECR_SPEF) ne ""} {
  if {![file exists $::env(ECR_SPEF)]} {
    puts stderr "group_paths: no parasitics at $::env(ECR_SPEF)"
    exit 2
  }
  read_spef $::env(ECR_SPEF)
} else {
  if {![info exists ::env(PLATFORM_DIR)]} {
    set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/ihp-sg13g2
  }
  source [file join $root flow corner_rc.tcl]
  ecr_corner_rc $corner
  estimate_parasitics -global_routing
}

set groups {}
foreach clock [all_clocks] {
  if {![regexp {^scan_clk(\d)$} [get_name $clock] -> group]} {
    puts stderr "group_paths: clock [get_name $clock] is not a test group clock"
    exit 2
  }
  lappend groups $group
}
set groups [lsort -integer $groups]
set shared [shared_cell_instances $root]

# Start points of each group and unit
set starts [dict create]
foreach group $groups {
  foreach pin [all_registers -clock scan_clk$group -clock_pins] {
    dict lappend starts [list $group [unit_of [get_full_name [$pin instance]] $shared]] $pin
  }
}

# Pads start paths as well, each in the group of its input delay, and the test clock pads carry their
# own group's clock into any data pin they reach. Each pad is timed alone to learn its group.
foreach port [all_inputs] {
  set name [get_full_name $port]
  dict lappend starts [list pad "[regsub {\[\d+\]$} $name {}] pad"] $port
}

# Paths of each start set into the other groups, the worst one to each endpoint. Endpoints timed by a
# set_max_delay bound (the reset pad) are left out, because the group clocks do not set their limit.
set out [open $out_file.part w]
set bound 0
set total 0
dict for {key objects} $starts {
  lassign $key group unit
  if {$group eq "pad"} {
    set sets [lmap object $objects {list $object}]
    set to [all_clocks]
  } else {
    set sets [list $objects]
    set to [get_clocks [lmap other $groups {if {$other == $group} continue; set other scan_clk$other}]]
  }
  foreach from $sets {
    set ends [find_timing_paths -from $from -to $to -path_delay min_max -group_path_count 10000000 \
      -endpoint_path_count 1]
    foreach end $ends {
      if {[$end is_path_delay]} {
        incr bound
        continue
      }
      set start_tag [[[$end path] start_path] tag]
      set capture_clock [get_name [$end target_clk]]
      if {![regexp {^\d+ \S+ \S+ scan_clk(\d) } $start_tag -> launch]
          || ![regexp {^scan_clk(\d)$} $capture_clock -> capture]} {
        puts stderr "group_paths: cannot tell the groups of a path to [get_full_name [$end pin]] ($start_tag)"
        exit 2
      }
      if {$launch == $capture || ($group ne "pad" && $launch != $group)} {
        continue
      }
      set check [expr {[$end min_max] eq "max" ? "setup" : "hold"}]
      set pin [$end pin]
      set end_unit [expr {[$pin is_top_level_port] ? "[get_full_name $pin] pad" :
        [unit_of [get_full_name [$pin instance]] $shared]}]
      set slack [sta::format_time [$end slack] 4]
      puts $out [join [list $check $launch $capture $unit $end_unit [get_full_name $pin] $slack] \t]
      incr total
    }
  }
}

if {$total == 0} {
  puts stderr "group_paths: no path between two groups at the $corner corner"
  exit 2
}
puts $out "# database [file tail $odb_file], capture at the $corner corner, global route at sign-off's RC"
set worst_setup [sta::format_time [sta::worst_slack_cmd max] 3]
set worst_hold [sta::format_time [sta::worst_slack_cmd min] 3]
puts $out "# worst setup $worst_setup ns, worst hold $worst_hold ns over every path"
puts $out "# $total endpoints between groups, $bound timed by a set_max_delay bound left out"
puts $out "# complete"
close $out
file rename -force $out_file.part $out_file
puts "group_paths: $corner corner, $total endpoints between groups"
