source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement
set report $::env(REPORTS_DIR)/place_summary.txt
set out [open $report w]

# SLACK
# Setup at the slow corner per clock, hold at the worst corner, ideal clocks.
proc worst {group corner min_max} {
    set ends [find_timing_paths -path_group $group -corner $corner -path_delay $min_max -group_path_count 1]
    if {![llength $ends]} {
        return "n/a"
    }
    return [format %.1f [get_property [lindex $ends 0] slack]]
}
set slow [lindex $::env(CORNERS) 0]
set wns_core [worst core_clk $slow max]
set wns_fabric [worst fabric_clk $slow max]
set wns_delay [worst {path delay} $slow max]
set tns [format %.1f [sta::total_negative_slack_cmd max]]
set hold [format %.1f [sta::worst_slack_cmd min]]
puts $out "wns_core_ps $wns_core"
puts $out "wns_fabric_ps $wns_fabric"
puts $out "wns_path_delay_ps $wns_delay"
puts $out "tns_ps $tns"
puts $out "hold_ps $hold"

# SIZE
set block [ord::get_db_block]
set cells 0
set area 0.0
set macros 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macros [expr {$macros + $size}]
    } elseif {![$master isFiller] && [$master getType] ni {CORE_WELLTAP ENDCAP}} {
        incr cells
        set area [expr {$area + $size}]
    }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
puts $out "cells $cells"
puts $out [format "area_um2 %.1f" $area]
puts $out [format "util_pct %.2f" [expr {100.0 * ($area + $macros) / $core_area}]]

# WORST PATHS
set paths ""
foreach group {core_clk fabric_clk} {
    sta::redirect_string_begin
    report_checks -path_group $group -corner $slow -group_path_count 5 -format end
    report_checks -path_group $group -corner $slow -fields {fanout cap slew} -digits 1
    append paths "\nWORST PATHS $group\n" [sta::redirect_string_end]
}

# CONGESTION
# Global routing estimate on the placed cells, with the platform's layer
# adjustments. Its final table, in the log, gives the overflow after layer
# assignment; the report file lists the gcells that were still over in two
# dimensions.
source $::env(FASTROUTE_TCL)
set congestion $::env(REPORTS_DIR)/place_congestion.rpt
file delete $congestion
global_route -congestion_report_file $congestion -allow_congestion -verbose
set hot 0
if {[file exists $congestion]} {
    set rpt [open $congestion]
    set hot [regexp -all {violation type} [read $rpt]]
    close $rpt
}
puts $out "congested_gcells_2d $hot"

# WIRING BY REGION
# Global-route wire length on each layer as a share of its tracks, above the
# macro rows (band), beside them (row) and south of them. The router's
# markers in run base-07 followed this share in the band.
set guides $::env(REPORTS_DIR)/place.guide
write_guides $guides
set macro_top 0
set macro_bottom 1e12
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set macro_top [expr {max($macro_top, [[$inst getBBox] yMax])}]
        set macro_bottom [expr {min($macro_bottom, [[$inst getBBox] yMin])}]
    }
}
set layers {M2 M3 M4 M5 M6 M7}
set regions {band row south}
set height(band) [expr {[$core yMax] - $macro_top}]
set height(row) [expr {$macro_top - $macro_bottom}]
set height(south) [expr {$macro_bottom - [$core yMin]}]
foreach region $regions {
    foreach layer $layers {
        set used($region,$layer) 0.0
    }
}
set file [open $guides]
while {[gets $file line] >= 0} {
    if {[llength $line] != 5} {
        continue
    }
    lassign $line x0 y0 x1 y1 layer
    if {$layer ni $layers} {
        continue
    }
    set y [expr {($y0 + $y1) / 2}]
    set region [expr {$y >= $macro_top ? "band" : ($y >= $macro_bottom ? "row" : "south")}]
    set direction [[[ord::get_db_tech] findLayer $layer] getDirection]
    set length [expr {$direction eq "HORIZONTAL" ? $x1 - $x0 : $y1 - $y0}]
    set used($region,$layer) [expr {$used($region,$layer) + $length}]
}
close $file
foreach region $regions {
    set line "wiring_$region"
    foreach layer $layers {
        set pitch [[[ord::get_db_tech] findLayer $layer] getPitch]
        set tracks [expr {double([$core dx]) * $height($region) / $pitch}]
        append line [format " %s %.1f%%" $layer [expr {100.0 * $used($region,$layer) / $tracks}]]
    }
    puts $out $line
}
puts $out $paths
close $out
puts [exec head -12 $report]
