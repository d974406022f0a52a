# Recovery and removal of rst_n against every test clock in one scan mode: make check-scan-reset

set mode $::env(ECR_MODE)
set odb_file [file normalize $::env(ECR_ODB)]
set root [file dirname [file dirname [file normalize [info script]]]]
set sdc_file $root/constraints/ecr_chip.sdc
if {[info exists ::env(ECR_SDC)]} {
  set sdc_file [file normalize $::env(ECR_SDC)]
}

if {$mode ni {shift capture}} {
  puts stderr "scan_reset: mode $mode does not bypass the reset synchronizers, expected shift or capture"
  exit 2
}
if {![file exists $odb_file]} {
  puts stderr "scan_reset: no database at $odb_file"
  exit 2
}

set corner slow
define_corners $corner
source [file join $root scripts corner_liberty.tcl]
read_db $odb_file
set ::SIGNOFF_MODE $mode
read_sdc $sdc_file
sta::find_timing

# In scan mode rst_n drives every reset pin directly, so the registers of each group must see it in a
# recovery and a removal check against their own clock. A bound that ignores the clock does not count.
set failures 0
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
if {[llength $clocks] == 0} {
  puts stderr "scan_reset: the SDC creates no clock in $mode"
  exit 2
}
foreach clock $clocks {
  foreach {delay role} {max recovery min removal} {
    set checked 0
    set bounded 0
    foreach path_end [find_timing_paths -from [get_ports rst_n] -to [get_clocks $clock] -path_delay $delay \
                        -group_path_count 100000 -endpoint_path_count 1] {
      if {[$path_end is_check] && [$path_end check_role] eq $role} {
        incr checked
      } elseif {[$path_end is_path_delay]} {
        incr bounded
      }
    }
    set state ok
    if {$checked == 0 || $bounded > 0} {
      set state FAIL
      incr failures
    }
    puts [format "%-10s %-9s %6d checked against the clock %6d bounded without it  %s" \
      $clock $role $checked $bounded $state]
  }
}

if {$failures == 0} {
  puts "check-scan-reset $mode: PASS, rst_n recovery and removal checked against every test clock"
} else {
  puts "check-scan-reset $mode: FAIL, $failures of [expr {2 * [llength $clocks]}] clock and check pairs unchecked"
}
exit [expr {$failures == 0 ? 0 : 1}]
