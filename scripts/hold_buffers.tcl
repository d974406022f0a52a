# Hold-buffer area over standard-cell area: openroad -exit -no_splash scripts/hold_buffers.tcl

source [file join [file dirname [info script]] .. flow hold_cells.tcl]

set limit_pct 8.0
set odb_file build/flow/results/ihp-sg13g2/ecr_chip/base/6_final.odb
if {[info exists ::env(ECR_ODB)]} {
  set odb_file $::env(ECR_ODB)
}
if {![file exists $odb_file]} {
  puts stderr "hold_buffers: no database at $odb_file"
  puts "CHECK hold_buffers FAIL no figure"
  exit 1
}

read_db $odb_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Areas by instance
# A hold cell is one that the flow's eco_is_hold_cell takes, which is every sg13g2_dlygate4sd* cell
# and every cell named by a hold repair (hold<N>, holdport_*, hold_pad_*, hold_drive_*).
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  set master_name [$master getName]
  if {![string match CORE* $type] || $type == "CORE_SPACER"
      || [string match *fill* $master_name] || [string match *decap* $master_name]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  incr cell_count
  if {[eco_is_hold_cell $inst]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}
if {$cell_count == 0} {
  puts stderr "hold_buffers: no standard cells in $odb_file"
  puts "CHECK hold_buffers FAIL no figure"
  exit 1
}

# A database before the tree has had no hold repair, so its figure is only a floor
set stage "[file tail $odb_file]"
if {![string match 6_* $stage] && ![string match 5_* $stage] && ![string match 4_* $stage]} {
  append stage ", before the clock tree and hold repair, so this is no estimate of the final figure"
}

set share [expr {100.0 * $hold_area / $cell_area}]
puts [format "hold_buffers: %d hold buffers, %.1f um2 of %.1f um2 in %d cells (%s)" \
  $hold_count $hold_area $cell_area $cell_count $stage]
if {$share < $limit_pct} {
  set verdict PASS
} else {
  set verdict FAIL
}
puts [format "CHECK hold_buffers %s %.2f%% of cell area (limit %.1f%%)" $verdict $share $limit_pct]
exit [expr {$verdict == "PASS" ? 0 : 1}]
