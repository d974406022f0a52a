# Before global routing: sign-off's wire RC, layers, and hold left to the mode sessions

# The flow loaded the platform's nominal layer RC; every corner gets its
# sign-off scale on top.
source [file join $::env(FLOW_DIR) corner_rc.tcl]
ecr_corner_rc

source [file join $::env(FLOW_DIR) route_layers.tcl]

# The flow's repair in this session fixes setup only. Hold is repaired
# after it, mode by mode, on the same parasitics (flow/grt_repair_mode.tcl),
# because this session knows only the functional mode.
set ::env(HOLD_SLACK_MARGIN) -100
