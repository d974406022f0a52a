# Worst setup (slow corner) or hold (fast corner) paths of one mode under one parasitic source: make correlation

set mode $::env(ECR_MODE)
set source_kind $::env(ECR_SOURCE)
set out_file [file normalize $::env(ECR_OUT)]
set root [file dirname [file dirname [file normalize [info script]]]]
set corner [expr {[info exists ::env(ECR_CORNER)] ? $::env(ECR_CORNER) : "slow"}]
set delay [expr {$corner eq "fast" ? "min" : "max"}]
set role [expr {$delay eq "min" ? "hold" : "setup"}]

define_corners $corner
source [file join $root scripts corner_liberty.tcl]
read_db [file normalize $::env(ECR_ODB)]
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc $root/constraints/ecr_chip.sdc
set_propagated_clock [all_clocks]

# Parasitics
# global_route takes the guides stored in the database, at the platform's
# nominal RC or scaled as sign-off reads the corner (flow/corner_rc.tcl).
switch -glob -- $source_kind {
  global_route_nominal {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    estimate_parasitics -global_routing
  }
  global_route_signoff {
    set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/ihp-sg13g2
    source [file join $root flow corner_rc.tcl]
    ecr_corner_rc $corner
    estimate_parasitics -global_routing
  }
  spef:* {
    set spef [string range $source_kind 5 end]
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    read_spef $spef
    sta::set_path_divider /
  }
  default {
    error "unknown parasitic source $source_kind"
  }
}

# Wire capacitance of every net
if {[info exists ::env(ECR_CAPS)] && $::env(ECR_CAPS) ne ""} {
  set caps [open $::env(ECR_CAPS) w]
  set scene [sta::cmd_scene]
  foreach net [get_nets -hierarchical *] {
    puts $caps "[get_full_name $net]\t[$net wire_capacitance $scene $delay]"
  }
  close $caps
}

# Paths
# With a list of paths from another source, each is timed through exactly the
# same pins, so the stages can be compared one by one.
file delete $out_file
if {[info exists ::env(ECR_PATHS)] && $::env(ECR_PATHS) ne ""} {
  set list [open $::env(ECR_PATHS)]
  set lines [split [string trim [read $list]] \n]
  close $list
  foreach line $lines {
    set pins [split $line \t]
    set start [lindex $pins 0]
    set from [get_cells -quiet $start]
    if {$from eq ""} {
      set from [get_ports -quiet $start]
    }
    # A netlist changed by the ECO lacks some pins: time from the same start
    # to the same end then
    set through {}
    foreach pin [lrange $pins 1 end-1] {
      set found [get_pins -quiet $pin]
      if {$found eq ""} {
        set through {}
        break
      }
      lappend through -through $found
    }
    set to [get_pins -quiet [lindex $pins end]]
    # A path that the ECO's new cells made (a start or end that this netlist
    # lacks, or no path through them here) is written as missing, so that the
    # table shows it as not timed and every other path keeps its place
    set found_paths {}
    if {$from ne "" && $to ne ""} {
      set found_paths [sta::find_timing_paths -path_delay $delay -from $from {*}$through -to $to]
      if {$found_paths eq {} && $through ne {}} {
        set through {}
        set found_paths [sta::find_timing_paths -path_delay $delay -from $from -to $to]
      }
    }
    if {$found_paths eq {}} {
      set marker [open $out_file a]
      set quote [list \\ \\\\ \" \\\"]
      puts $marker "{\"checks\": \[{\"missing\": true, \"endpoint\": \"[string map $quote [lindex $pins end]]\",\
        \"startpoint\": \"[string map $quote $start]\"}\]}"
      close $marker
      continue
    }
    utl::redirectFileAppendBegin $out_file
    report_checks -path_delay $delay -from $from {*}$through -to $to -format json -fields {cap slew net}
    utl::redirectFileEnd
  }
} else {
  set count [expr {[info exists ::env(ECR_COUNT)] ? $::env(ECR_COUNT) : 20}]
  foreach path_end [sta::find_timing_paths -path_delay $delay -group_path_count $count -endpoint_path_count 1 \
                      -sort_by_slack] {
    if {[$path_end is_check] && [$path_end check_role] eq $role && ![$path_end is_unconstrained]} {
      lappend ends [get_full_name [[$path_end path] pin]]
    }
  }
  foreach end [lrange $ends 0 [expr {$count - 1}]] {
    utl::redirectFileAppendBegin $out_file
    report_checks -path_delay $delay -to [get_pins $end] -format json -fields {cap slew net}
    utl::redirectFileEnd
  }
}
