source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PROJECT_ROOT)/flow/sca_slice/setup.tcl

# Timing of one stage's database in the flow's constraints (scan_en and
# test_mode free) and in the functional mode
load_design $::env(SCA_STAGE).odb 2_floorplan.sdc
estimate_parasitics -placement
set out [open $::env(SCA_TIMING_REPORT) w]
puts $out "stage $::env(SCA_STAGE)"
sca_report_timing $out flow
read_sdc $::env(PROJECT_ROOT)/constraints/sca_slice_func.sdc
sca_report_timing $out func
sca_report_ports $out func
close $out
sca_report_cells
report_design_area
