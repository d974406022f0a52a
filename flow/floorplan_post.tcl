# Clock cells kept as written, then scan flops

source [file join $::env(FLOW_DIR) setup.tcl]

# The root muxes and gates come from the clock wrappers. Resizing or
# buffering them would unbalance the four test groups.
foreach inst [concat [ecr_find_insts sg13g2_slgcp_1 *u_cell*] [ecr_find_insts sg13g2_mux2_2 *u_mux_*]] {
  $inst setDoNotTouch 1
}

source [file join $::env(FLOW_DIR) scan_swap.tcl]
