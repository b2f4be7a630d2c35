# HOLD REPAIR
# One call of repair_timing -hold stops at its buffer cap or at an endpoint
# that it cannot mend (RSZ-0066), with misses left that a further call
# still reduces. It is called again while the worst hold slack gains at
# least 1 ps, up to HOLD_REPAIR_ROUNDS calls.
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
for {set round 1} {$round <= $::env(HOLD_REPAIR_ROUNDS)} {incr round} {
    if {$hold_before >= 0} {
        break
    }
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT) -verbose
    set hold_after [sta::time_sta_ui [sta::worst_slack_cmd min]]
    utl::info FLW 940 [format "hold repair round %d: worst hold %.1f -> %.1f ps" $round $hold_before $hold_after]
    if {$hold_after - $hold_before < 1.0} {
        break
    }
    set hold_before $hold_after
}
