# Global route in run base-07 saw no overflow at the platform's flat 0.25,
# while the router met 32,833 markers in its first pass, most of them in
# the rows just above the macros. With M2 at half its tracks and M3 and M4
# at 55%, global routing of the placed design reports its overflow in
# exactly those rows and nowhere else, so these capacities are used for the
# guides and for judging placements. The upper layers' share is set by
# revision in the flow settings.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4 0.45
set_global_routing_layer_adjustment M5-M7 $::env(GRT_UPPER_ADJUSTMENT)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# INCREMENTAL ROUTES
# After hold repair the west inputs' hold buffers sit beside their port
# buffers at the west edge. There the incremental routes of runs reduced-09
# and base-13 kept one or two tracks of overflow in 6 and 42 gcells after
# their congestion iterations (about 2 h) and stopped (GRT-0232). The
# capacities above keep half of M2 and 55% of M3 and M4, so a few
# tracks over them is still inside the layers, and those gcells are left
# to the detailed router: every incremental route allows congestion, since
# a route started without it stops at the next update of a congested
# design (reduced-10, in the second repair round). The incremental route
# keeps the iterations and report file of the session's first route, so
# every report written during the call is read. It fails above 100 gcells
# over capacity.
proc end_incremental_route {report} {
    set candidates [list $report [file join [file dirname $report] congestion.rpt]]
    set before [dict create]
    foreach file $candidates {
        dict set before $file [expr {[file exists $file] ? [file mtime $file] : ""}]
    }
    after 1000
    global_route -end_incremental -allow_congestion -congestion_report_file $report
    set count 0
    set read {}
    foreach file $candidates {
        if {![file exists $file] || [file mtime $file] eq [dict get $before $file]} {
            continue
        }
        lappend read $file
        set fh [open $file]
        while {[gets $fh line] >= 0} {
            if {[string match "violation type:*" $line]} {
                incr count
            }
        }
        close $fh
    }
    utl::info FLW 948 "incremental global route: $count gcells left over capacity ([expr {[llength $read] ? [join $read {, }] : {no congestion report written}}])"
    if {$count > 100} {
        utl::error FLW 949 "incremental global route left $count gcells over capacity, more than 100"
    }
}
