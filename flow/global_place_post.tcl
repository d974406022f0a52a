# After global placement: clock hub, egress divider, memory-side logic, then scan chains by location

source [file join $::env(FLOW_DIR) clock_hub.tcl]
source [file join $::env(FLOW_DIR) egress_divider.tcl]
source [file join $::env(FLOW_DIR) bank_channels.tcl]
source [file join $::env(FLOW_DIR) scan_stitch.tcl]
