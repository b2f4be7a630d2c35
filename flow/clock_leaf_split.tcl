source $::env(FLOW_DIR)/clock_leaf.tcl

# ROUNDS
# The split starts at 40 ps, well under the 60 ps sign-off limit, to keep a
# margin for the wire that detailed placement and routing add. Nets are
# measured again after legalization, because a run can still be too slow.
# On run base-10 most leaves came out of routing within 10% of this
# estimate, but six read-port leaves in the band above the macros were
# routed around its congestion at up to 2.7 times the estimate, so the ECO
# stage splits leaves again on the extracted parasitics.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set leaf_slew_limit 40.0
set run_span_limit 25.0
set split_buffers 0
for {set round 1} {$round <= 3} {incr round} {
    estimate_parasitics -placement
    set over [leaf_nets_over $leaf_slew_limit]
    if {![llength $over]} {
        break
    }
    set added 0
    foreach entry $over {
        lassign $entry net slew
        set count [leaf_split $block $net $run_span_limit $dbu]
        utl::info FLW 951 [format "clock leaf %s at %.1f ps: %d buffers added" [$net getName] $slew $count]
        incr added $count
    }
    if {!$added} {
        break
    }
    incr split_buffers $added
    source $::env(FLOW_DIR)/global_connect.tcl
    detailed_placement
}

estimate_parasitics -placement
set left [leaf_nets_over $leaf_slew_limit]
utl::info FLW 952 "clock leaf split added $split_buffers buffers"
foreach entry $left {
    lassign $entry net slew
    utl::warn FLW 953 [format "clock leaf %s still at %.1f ps, above %.1f ps" [$net getName] $slew $leaf_slew_limit]
}
