# Bad input for scripts/check_floorplan.tcl: bank 3 turned by 90 degrees, which the check must reject
# openroad -exit -no_init tests/cases/floorplan_rotated_macro.tcl, then run the check with ECR_ODB set to
# build/sdc/cases/floorplan_rotated_macro.odb. Expected: "FAIL orientation: turned: u_core.u_bank3.u_sram R90",
# and "FAIL keepout" for the same bank, whose turned outline leaves its keep-out.

set source_odb build/flow/results/ihp-sg13g2/ecr_chip/base/2_floorplan.odb
if {[info exists ::env(ECR_ODB)]} {
  set source_odb $::env(ECR_ODB)
}
read_db $source_odb

set bank [[ord::get_db_block] findInst u_core.u_bank3.u_sram]
set origin [$bank getLocation]
$bank setPlacementStatus PLACED
$bank setOrient R90
$bank setLocation {*}$origin

file mkdir build/sdc/cases
write_db build/sdc/cases/floorplan_rotated_macro.odb
