# Test pins live for repair

# The functional SDC holds scan_en and test_mode constant, and repair_design
# skips a constant net, so the shift enable kept all 6,600 scan flops on one
# pad net. Their case analysis is lifted for the repair only.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports {test_mode[0] test_mode[1]}]
