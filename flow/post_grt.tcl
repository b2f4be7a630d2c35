# REPAIR ON GLOBAL-ROUTE PARASITICS
# Global-route wires read setup about 75 ps worse than the placement estimate
# that the repair after the tree worked on (run base-07: -85.0 ps, TNS
# -4.9 ns), and the repair after the tree stops with hold misses left
# (-93.9 ps on scan links behind early gated groups). Setup is repaired
# first, then hold, which a second pass clears without costing setup.
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT) -verbose
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt
source $::env(FLOW_DIR)/global_connect.tcl

# The guides were written before this hook, so they are written again with
# the repair's nets.
write_guides $::env(RESULTS_DIR)/route.guide

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
