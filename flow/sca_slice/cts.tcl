source $::env(PROJECT_ROOT)/flow/sca_slice/setup.tcl

# SRAM CLOCKS AND CLOCK GATES
# The SRAM clock pins join the nearest leaf and are hung on the register tree
# at the latency that meets the ungated registers' mean; the clock gates leave
# the register tree for a trunk of their own, with a delay chain at each gate
# (flow/sca_slice/gate_trunk.tcl).
source $::env(PROJECT_ROOT)/flow/sca_slice/gate_trunk.tcl
sca_sram_clock_attach
set_propagated_clock [all_clocks]
sca_trunk_balance clk slow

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
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
