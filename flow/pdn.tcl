# Core power grid

source [file join $::env(FLOW_DIR) setup.tcl]

# Cell and SRAM supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core ring and mesh on the top metals, fed by the core supply pads. The ring's
# lines are 10 um wide and run the length of the core, so the kit's rule TM2.bR
# (5.0 um beside a TopMetal2 line wider than 5.0 um over a run of more than
# 50 um) sets their spacing; TopMetal1 keeps the same so the corners line up.
define_pdn_grid -name core -voltage_domains CORE -pins {TopMetal1 TopMetal2}
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings 5.0 \
  -core_offsets 12.0 -connect_to_pads -connect_to_pad_layers TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 75.6 -offset 13.6 \
  -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -pitch 75.6 -offset 13.6 \
  -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAMs. Their VDD!, VDDARRAY! and VSS! pins run north and south on Metal4,
# so horizontal Metal5 straps cross them and reach up to TopMetal1. The
# pitch stays wide because the bank crossbar also uses Metal5 over the banks.
set srams [lsort -unique [lmap inst [ecr_find_insts RM_IHPSG13_*] {[$inst getMaster] getName}]]
define_pdn_grid -name sram -macro -cells $srams -orient {R0 MX} \
  -halo {2.0 2.0 2.0 2.0} -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 30.0 -offset 8.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
