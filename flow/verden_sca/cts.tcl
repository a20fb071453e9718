# SLICE CLOCKS
source $::env(PROJECT_ROOT)/flow/verden_sca/slice_clock.tcl
source $::env(PROJECT_ROOT)/flow/lib/clock_balance.tcl
set_propagated_clock [all_clocks]
# Clock gates hang on the tree at the ungated registers' mean, as in the
# slice (flow/lib/clock_balance.tcl). On the placement of run verden_sca-p5
# with the tree settings of the configuration, the top's registers on clk
# spread 682 to 820 ps (5th to 95th percentile, SS) against 677 to 896 ps
# with the flow's own tree.
set insertion [sca_slice_insertion [lindex $::env(ADDITIONAL_LIBS) 0] $::env(SCA_SLICE_CLOCK_RECORD)]
sca_column_delay $insertion slow
sca_strip_delay slow $::env(SCA_STRIP_LEAD)
sca_balance_tree clk slow
sca_strip_gates slow 3
sca_slice_clock_attach $insertion slow
sca_facing_gates $insertion slow 3

# CONSTRAINTS
# Port budgets count from the mean register arrival, which exists only now.
# The flow has dropped SDC_FILE by this stage, so the path comes under its own
# name.
set ::clock_tree_built 1
source $::env(SCA_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
orfs_write_db $::env(RESULTS_DIR)/4_1_cts_tree.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_1_cts_tree.sdc

# REPAIR
source $::env(PROJECT_ROOT)/flow/verden_sca/repair.tcl
sca_clock_dont_touch clk
repair_design_helper
sca_repair_timing 1000 {-max_passes 20 -max_iterations 3000}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
