# HOLD REPAIR
# The platform bars the HB delay cells, and with BUFx2 alone the west inputs
# took 1,198 of base-14's 2,249 tree-stage hold buffers within 15 um of the
# pins, where global routing then overflowed. HB4xp67 gives about 30 ps at
# FF for 1.4 times the area of a BUFx2 (12 ps), so the LVT delay cells are
# allowed here, for hold repair only.
set hold_delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_L]
unset_dont_use $hold_delay_cells

# One call of repair_timing -hold stops at its buffer cap or at an endpoint
# that it cannot mend (RSZ-0066), with misses left that a further call
# still reduces. It is called again while the worst hold slack is below
# the margin and gains at least 1 ps, up to HOLD_REPAIR_ROUNDS calls.
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
for {set round 1} {$round <= $::env(HOLD_REPAIR_ROUNDS)} {incr round} {
    if {$hold_before >= $::env(HOLD_SLACK_MARGIN)} {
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

set_dont_use $hold_delay_cells
