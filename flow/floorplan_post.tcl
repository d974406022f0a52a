# Scan flops after the floorplan

# The clock wrappers' gates and muxes get no dont_touch here: repair_design
# then fails to buffer any data net that reaches one of them (RSZ-3006), and
# the resizer leaves cells on clock nets alone anyway.
source [file join $::env(FLOW_DIR) scan_swap.tcl]
