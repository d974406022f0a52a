# After global placement: pair mouths, clock hub, egress divider, memory-side logic, then scan chains by location

# The pair gates are fenced at their mouths first, so that the hub takes
# only the root gates that have no place of their own.
source [file join $::env(FLOW_DIR) pair_mouths.tcl]
source [file join $::env(FLOW_DIR) clock_hub.tcl]
source [file join $::env(FLOW_DIR) egress_divider.tcl]
source [file join $::env(FLOW_DIR) bank_channels.tcl]
source [file join $::env(FLOW_DIR) scan_stitch.tcl]
