# Stage stamps by content: tclsh flow/stamps.tcl check|record RESULTS_DIR ?eco?
#
# ORFS rebuilds a stage when one of its inputs is newer than its result, and a
# fresh checkout gives every file a new date. Each stage therefore keeps the
# hash of its inputs' contents, chained through the stages before it. On
# check, a stage whose hash still matches has its results touched in flow
# order, so make takes them as current; the first stage that differs is
# removed with every stage after it. On record, each complete stage gets its
# hash written. With "eco" the folder is the ECO variant's, whose stages
# follow the whole main chain.

package require sha256

lassign $argv action results chain
set repo [file dirname [file dirname [file normalize [info script]]]]

# Stages in flow order: results, then the repository files they are built from. ORFS writes
# clock_period.txt from the SDC ahead of synthesis and every synthesis step depends on it, so it is
# touched with them; left out, a fresh clone rebuilt the whole chain from synthesis.
set stages {
  synth {clock_period.txt 1_1_yosys_canonicalize.rtlil 1_2_yosys.v 1_2_yosys.sdc 1_synth.odb 1_synth.sdc}
        {rtl/*.sv constraints/ecr_chip.sdc flow/config.mk flow/synth.tcl flow/abc.script}
  floorplan {2_1_floorplan.odb 2_1_floorplan.sdc}
        {flow/setup.tcl flow/pad_ring.tcl flow/make_tracks.tcl flow/fastroute.tcl flow/floorplan_post.tcl
         flow/scan_swap.tcl}
  macros {2_2_floorplan_macro.odb} {flow/macro_place.tcl}
  rows {2_3_floorplan_tapcell.odb} {flow/rows.tcl}
  grid {2_4_floorplan_pdn.odb 2_floorplan.odb 2_floorplan.sdc} {flow/pdn.tcl}
  place_io {3_1_place_gp_skip_io.odb 3_2_place_iop.odb} {}
  global_place {3_3_place_gp.odb}
        {flow/global_place_post.tcl flow/pair_mouths.tcl flow/clock_hub.tcl flow/egress_divider.tcl
         flow/bank_channels.tcl flow/spread_columns.tcl flow/scan_stitch.tcl}
  resize {3_4_place_resized.odb} {flow/resize_pre.tcl}
  detail_place {3_5_place_dp.odb 3_place.odb 3_place.sdc} {flow/place_repair.tcl}
  cts {4_cts.odb}
        {flow/config_backend.mk flow/backend.mk flow/cts_build.tcl flow/cts_hub.tcl flow/cts_balance.tcl
         flow/cts_repair.tcl flow/cts_port_hold.tcl flow/cts_unchain.tcl flow/cts_skew.tcl flow/cts_fanout.tcl
         flow/cts_taps.tcl flow/divided_hold.tcl flow/clock_groups.tcl flow/corner_rc.tcl
         flow/cts_groups.tcl flow/cts_hold_cells.tcl flow/cts_fences.tcl flow/cts_leaves.tcl}
  grt {5_1_grt.odb} {flow/grt.mk flow/route_layers.tcl flow/grt_pre.tcl flow/grt_repair.tcl
         flow/grt_repair_mode.tcl flow/hold_sinks.tcl flow/hold_guard.tcl flow/setup_table.tcl flow/grt_gate.tcl
         flow/route_gate.tcl flow/divided_hold.tcl flow/antenna_diodes.tcl flow/output_hold.tcl
         flow/repair_target.tcl flow/new_cells.tcl}
  route {5_2_route.odb 5_3_fillcell.odb 5_route.odb 5_route.sdc} {flow/route.mk flow/route_rounds.sh flow/drt_antennas.tcl flow/open_nets.tcl}
  finish {6_1_fill.odb 6_1_fill.sdc 6_final.odb 6_final.sdc 6_final.v 6_final.spef} {}
}
# The ECO's outputs are the files it writes whether or not it changed the layout, since record keeps
# no stamp for a stage with an output missing.
set eco_stages {
  eco {6_final.odb 6_final.sdc 6_final.v 6_final.spef}
      {flow/eco.mk flow/eco_session.tcl flow/eco_repair_mode.tcl flow/eco_route.tcl flow/eco_droute.tcl
       flow/eco_extract.tcl flow/eco_slack.tcl flow/eco_rounds.tcl flow/eco_clock_leaves.tcl flow/open_nets.tcl
       flow/hold_cells.tcl flow/hold_guard.tcl flow/setup_table.tcl
       flow/output_hold.tcl flow/divided_hold.tcl flow/antenna_diodes.tcl flow/route_layers.tcl
       flow/corner_rc.tcl flow/repair_target.tcl flow/new_cells.tcl}
  gds {6_1_merged.gds 6_2_sealed.gds 6_3_metal_fill.gds 6_final.gds} {flow/density_fill.py flow/eco_open_check.tcl}
}

proc content_hash {previous patterns} {
  global repo
  set text $previous
  foreach pattern $patterns {
    foreach path [lsort [glob -nocomplain -directory $repo $pattern]] {
      set handle [open $path rb]
      append text "\n" [file tail $path] " " [sha2::sha256 -hex [read $handle]]
      close $handle
    }
  }
  return [sha2::sha256 -hex $text]
}

file mkdir [file join $results stamps]
set hash ""
set stale 0
if {$chain eq "eco"} {
  foreach {stage outputs inputs} $stages {
    set hash [content_hash $hash $inputs]
  }
  set stages $eco_stages
}
foreach {stage outputs inputs} $stages {
  set hash [content_hash $hash $inputs]
  set stamp [file join $results stamps $stage]
  set present [lmap name $outputs {
    expr {[file exists [file join $results $name]] ? $name : [continue]}
  }]
  # The hash taken at check time is the one recorded, so that an input edited while the stage runs
  # leaves the stage out of date.
  set pending $stamp.pending
  switch $action {
    check {
      set handle [open $pending w]
      puts $handle $hash
      close $handle
      set recorded ""
      if {[file exists $stamp]} {
        set handle [open $stamp]
        set recorded [string trim [read $handle]]
        close $handle
      }
      if {!$stale && $recorded eq $hash && [llength $present] > 0} {
        foreach name $present {
          file mtime [file join $results $name] [clock seconds]
          after 10
        }
        continue
      }
      if {!$stale && [llength $present] > 0} {
        puts "stamps: $stage is out of date, so it and the stages after it are rebuilt"
      }
      set stale 1
      foreach name $present {
        file delete [file join $results $name]
      }
      file delete $stamp
    }
    record {
      if {[llength $present] != [llength $outputs]} {
        break
      }
      if {[file exists $pending]} {
        set handle [open $pending]
        set hash [string trim [read $handle]]
        close $handle
      }
      set handle [open $stamp w]
      puts $handle $hash
      close $handle
    }
    default {
      error "stamps.tcl: unknown action '$action', expected check or record"
    }
  }
}
