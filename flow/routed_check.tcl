# Stop on signal nets without wires

if {![design_is_routed -verbose]} {
  error "the design has unrouted nets"
}
