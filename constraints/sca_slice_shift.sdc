set mode_period 10000

# Scan shift: the scan enable and test mode are on, which also holds the SRAM enables low
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source constraints/sca_slice_common.sdc
