# MEASURED AREA
# The reduced revision is sized from the base's scan netlist, so both
# revisions share the width and the north-west corner.
set netlist [ord::get_db_block]
if {[info exists ::env(SIZE_NETLIST_ODB)] && $::env(SIZE_NETLIST_ODB) ne ""} {
    set base_db [odb::dbDatabase_create]
    odb::read_db $base_db $::env(SIZE_NETLIST_ODB)
    set netlist [[$base_db getChip] getBlock]
}
set dbu [$netlist getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$netlist getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set used [expr {$cell_area + $macro_area}]

# CORE
# Heights come in steps of 2.16 um, the common multiple of the 0.27 um row and
# the 0.048 um M4 pitch. Widths come in 0.432 um, the common multiple of the
# 0.054 um site and the 0.048 um M5 pitch, and round up so the start stays at
# or below the target.
set step $::env(HEIGHT_STEP_UM)
set column 0.432
set target [expr {$::env(CORE_UTILIZATION_PCT) / 100.0}]
set core_area [expr {$used / $target}]
set height_steps [expr {int(round(sqrt($core_area / 2.0) / $step))}]
set core_height [expr {$height_steps * $step}]
set core_width [expr {ceil($core_area / $core_height / $column - 1e-9) * $column}]

# The outline was fixed at RTL freeze. A later netlist keeps it as long as
# it starts within half a point of the target.
if {[info exists ::env(CORE_OUTLINE_UM)] && $::env(CORE_OUTLINE_UM) ne ""} {
    lassign $::env(CORE_OUTLINE_UM) core_width core_height
    set height_steps [expr {int(round($core_height / $step))}]
    set start [expr {100.0 * $used / ($core_width * $core_height)}]
    if {abs($start - $::env(CORE_UTILIZATION_PCT)) > 0.5} {
        utl::error FLW 914 [format "the netlist starts at %.2f%% in the fixed outline, not within 0.5 of %s%%" $start $::env(CORE_UTILIZATION_PCT)]
    }
}

# SOUTH STRIP
set reduced_target [expr {$::env(REDUCED_UTILIZATION_PCT) / 100.0}]
set strip_steps 0
while {$used / ($core_width * ($core_height - $strip_steps * $step)) < $reduced_target} {
    incr strip_steps
}
set strip [expr {$strip_steps * $step}]
if {$::env(STRIP_REMOVED)} {
    set core_height [expr {$core_height - $strip}]
}

# DIE
set margin $::env(CORE_MARGIN_UM)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
set ::env(SOUTH_STRIP_UM) [format %.3f $strip]

utl::info FLW 911 [format "cells %.1f um2, macros %.1f um2, core %.3f x %.3f um (%d steps), start %.2f%%, strip %d steps (%.2f um) for %.2f%%" \
    $cell_area $macro_area $core_width $core_height $height_steps \
    [expr {100.0 * $used / ($core_width * $core_height)}] $strip_steps $strip \
    [expr {100.0 * $used / ($core_width * ($height_steps * $step - $strip))}]]
