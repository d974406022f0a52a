# Setup slack of one mode at the slow corner, by pin, for the hold sessions' guard

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set mode $::env(SIGNOFF_MODE)
set stage $::env(SETUP_TABLE_STAGE)
read_db $::env(RESULTS_DIR)/[dict get {grt 5_1_grt.odb eco 6_eco.odb} $stage]

set ::clock_tree_built 1
read_sdc $::env(ECR_SDC_FILE)
source [file join $::env(FLOW_DIR) corner_rc.tcl]
ecr_corner_rc
set_propagated_clock [all_clocks]

# Parasitics as the hold sessions of the stage read them
# The guides saved in the database give other parasitics than the route the
# sessions wrote, so the tables read that route from its segment file.
if {$stage eq "grt"} {
  source [file join $::env(FLOW_DIR) route_layers.tcl]
  foreach net [[ord::get_db_block] getNets] {
    $net clearGuides
  }
  read_global_route_segments $::env(RESULTS_DIR)/5_1_grt.segs
  estimate_parasitics -global_routing
} else {
  read_spef -corner $::env(CORNERS) $::env(RESULTS_DIR)/6_final_$::env(CORNERS).spef
}

# Endpoints and cell outputs with less than 3 ns, four hold cells' worth.
# The bound heads the table, and the guard takes an unlisted pin to have it.
# Cell outputs of the clock network stay out: a hold false path through one
# moved the latency of the forwarded eg_clk and opened a 1.9 ns hold miss on
# eg_data. Endpoints marked as clock pins are listed, because ecr_output_hold
# pads them and the guard never cuts them.
set bound 3.0
set lines {}
foreach pin [sta::endpoints] {
  set slack [get_property $pin slack_max]
  if {[string is double -strict $slack] && $slack < $bound} {
    lappend lines [format "end %s %.4f" [get_full_name $pin] $slack]
  }
}
set ends [llength $lines]
foreach pin [get_pins -hierarchical -filter "direction == output" *] {
  if {[sta::is_clock $pin]} {
    continue
  }
  set slack [get_property $pin slack_max]
  if {[string is double -strict $slack] && $slack < $bound} {
    lappend lines [format "out %s %.4f" [get_full_name $pin] $slack]
  }
}
set handle [open $::env(REPORTS_DIR)/setup_table_${stage}_$mode.txt w]
puts $handle "bound $bound"
puts $handle [join $lines \n]
close $handle
puts "Setup table, $mode mode, slow corner: [sta::format_time [sta::worst_slack_cmd max] 3] ns worst,\
  $ends endpoints and [expr {[llength $lines] - $ends}] cell outputs under $bound ns"
