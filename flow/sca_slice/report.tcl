foreach script [lsort [glob $::env(PROJECT_ROOT)/flow/lib/*.tcl]] {
  source $script
}

read_db $::env(SCA_DB)
sca_write_floorplan_report $::env(SCA_REPORT)
sca_report_cells
