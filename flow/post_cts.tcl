# The port budgets count from the mean register arrival, which exists only
# now, so the SDC is read again before any repair.
set ::clock_tree_built 1
source $::env(PROJECT_SDC)
estimate_parasitics -placement
orfs_write_db $::env(RESULTS_DIR)/4_1_tree.odb

source $::env(FLOW_DIR)/macro_clock_taps.tcl
source $::env(FLOW_DIR)/clock_leaf_split.tcl
source $::env(FLOW_DIR)/clock_gate_balance.tcl

# REPAIR
repair_clock_nets
estimate_parasitics -placement

# The taps, the leaf split and the balance step change the tree, and the
# register that the first reading took as the budgets' reference can move
# with it (reduced-04: 105 ps later on global-route parasitics). The SDC
# is read again, so that the reference is the register nearest the mean of
# the tree as built.
source $::env(PROJECT_SDC)

if {$::env(CTS_SETUP_ITERATIONS) > 0} {
    repair_timing -setup -setup_margin 0 -repair_tns 100 -max_iterations $::env(CTS_SETUP_ITERATIONS) -verbose
    orfs_write_db $::env(RESULTS_DIR)/4_2_setup.odb
}

# Most hold misses are scan links and input ports into gated registers.
# Past about a tenth of the cells in new buffers the repair stops gaining,
# so it is capped there.
source $::env(FLOW_DIR)/hold_repair.tcl
detailed_placement
check_placement -verbose
source $::env(FLOW_DIR)/global_connect.tcl

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
