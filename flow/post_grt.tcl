# REPAIR ON GLOBAL-ROUTE PARASITICS
# Global-route wires read setup about 75 ps worse than the placement estimate
# that the repair after the tree worked on (run base-07: -85.0 ps, TNS
# -4.9 ns). Slew and load come first: in base-07 a select net that
# placement had buffered reached 511 ps once routed.
estimate_parasitics -global_routing
global_route -start_incremental -allow_congestion

# Routed select and operand nets came out up to 21% slower than their
# global-route estimate (base-10: 388 ps on 113 pins at sign-off, limit
# 320 ps), so slew is repaired with a margin.
repair_design -slew_margin $::env(GRT_SLEW_MARGIN_PCT) -verbose

# Sign-off's extraction read the worst setup path of base-07 13.5 ps worse
# than global route did (-20.6 against -7.1 ps), so setup is repaired to a
# margin that covers that gap.
repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN_PS) -repair_tns 100 -verbose

# Hold repaired to 0.0 ps here read -4.1 ps at SS, -4.6 ps at TT and
# -7.0 ps at FF at sign-off (base-10, 347 endpoints), so it is repaired to
# a margin too.
set ::env(HOLD_SLACK_MARGIN) $::env(GRT_HOLD_MARGIN_PS)
source $::env(FLOW_DIR)/hold_repair.tcl
detailed_placement
check_placement -verbose
end_incremental_route $::env(REPORTS_DIR)/congestion_post_repair.rpt

# SECOND ROUND
# Legalization and the nets routed again took back about 20 ps of setup
# (base-10: +15.5 ps after the repair, -6.0 ps at the stage end), so setup
# and hold are repaired once more on the new global routes.
estimate_parasitics -global_routing
global_route -start_incremental -allow_congestion
repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN_PS) -repair_tns 100 \
    -max_iterations $::env(GRT_SECOND_ITERATIONS) -verbose
source $::env(FLOW_DIR)/hold_repair.tcl
detailed_placement
check_placement -verbose
end_incremental_route $::env(REPORTS_DIR)/congestion_post_repair.rpt
source $::env(FLOW_DIR)/global_connect.tcl

# The guides were written before this hook, so they are written again with
# the repair's nets.
write_guides $::env(RESULTS_DIR)/route.guide

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
