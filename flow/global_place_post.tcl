# After global placement: bank channel logic, then scan chains by location

source [file join $::env(FLOW_DIR) bank_channels.tcl]
source [file join $::env(FLOW_DIR) scan_stitch.tcl]
