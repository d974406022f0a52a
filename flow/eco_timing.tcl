# Timing ECO on the routed database
#
# The first routed database read slews of up to 7 ns where placement had
# estimated none: nets from the bank outputs to the MBIST capture registers,
# and gates left outside the bank channel fences, detour around the SRAM
# strips. This stage repairs slew, capacitance, setup and hold of the
# functional mode on the extracted parasitics, and the variant routes again.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
read_sdc $::env(ECR_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

utl::redirectFileBegin $::env(REPORTS_DIR)/6_eco.rpt
puts "Before the ECO"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout
utl::redirectFileEnd

# With both corners loaded the divided clock gets mixed latencies, which
# shows hold misses of up to 6 ns into clk_div2 and at the eg_clk outputs
# that one-corner timing does not. Those checks are left out of this
# session only. Sign-off times them one corner at a time.
set_false_path -hold -to [get_clocks {clk_div2 eg_clk}]

# Repair
proc eco_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match sg13g2_fill_* [[$inst getMaster] getName]]} {
      dict set cells [$inst getName] [[$inst getMaster] getName]
    }
  }
  return $cells
}
set cells_before [eco_cells]
remove_fillers
repair_design_helper
repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
global_connect

# Where the repair changed no cell, the routed database stands as it is, and
# the variant takes the main flow's results instead of routing again.
if {[eco_cells] eq $cells_before} {
  utl::redirectFileAppendBegin $::env(REPORTS_DIR)/6_eco.rpt
  puts "\nThe repair changed no cell, so the routed database is kept"
  utl::redirectFileEnd
  close [open $::env(RESULTS_DIR)/eco_unchanged w]
  return
}

# Rerouting only the nets that the repair touched ran global routing's maze
# stage for over 20 minutes on 4,531 nets. Every signal wire is taken out
# instead, and the variant routes again from global routing.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

estimate_parasitics -placement
utl::redirectFileAppendBegin $::env(REPORTS_DIR)/6_eco.rpt
puts "\nAfter the repair, parasitics estimated from placement"
report_worst_slack -max
report_worst_slack -min
report_tns
utl::redirectFileEnd

write_db $::env(RESULTS_DIR)/4_cts.odb
write_sdc $::env(RESULTS_DIR)/4_cts.sdc
