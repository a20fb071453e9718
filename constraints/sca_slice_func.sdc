set mode_period 941

# Functional operation: scan shift and test mode are off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/sca_slice_common.sdc
