# LEAF NETS
proc leaf_is_repeater {inst} {
    set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
    if {$cell eq "NULL"} {
        return 0
    }
    return [expr {[$cell is_buffer] || [$cell is_inverter]}]
}

proc leaf_pin_slew {iterm} {
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set vertex [lindex [$pin vertices] 0]
    set worst 0.0
    foreach scene [sta::scenes] {
        foreach edge {rise fall} {
            set text [$vertex slew_scenes_string $edge [list $scene] max false 12]
            set worst [expr {max($worst, [sta::time_ui_sta $text] * 1e12)}]
        }
    }
    return $worst
}

# Buffer-driven nets of register clock pins above the limit
proc leaf_nets_over {limit} {
    sta::worst_slack_cmd max
    set worst [dict create]
    foreach pin [all_registers -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![leaf_is_repeater [$driver getInst]]} {
            continue
        }
        set slew [leaf_pin_slew $iterm]
        if {![dict exists $worst $net] || $slew > [dict get $worst $net]} {
            dict set worst $net $slew
        }
    }
    set over {}
    dict for {net slew} $worst {
        if {$slew > $limit} {
            lappend over [list $net $slew]
        }
    }
    return [lsort -real -decreasing -index 1 $over]
}

proc leaf_inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# RUNS
# Sinks are cut along the long side of the net into runs of equal count.
proc leaf_span_runs {sinks span_limit dbu} {
    set xs {}
    set ys {}
    foreach sink $sinks {
        lassign [leaf_inst_centre [$sink getInst]] x y
        lappend xs $x
        lappend ys $y
    }
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 0 : 1}]
    set span [expr {max($width, $height) / double($dbu)}]
    set count [expr {min([llength $sinks], max(2, int(ceil($span / $span_limit))))}]
    if {$count < 2} {
        return [list $sinks]
    }

    set placed {}
    foreach sink $sinks x $xs y $ys {
        lappend placed [list $sink [expr {$axis ? $y : $x}]]
    }
    set placed [lsort -integer -index 1 $placed]
    set runs {}
    set total [llength $placed]
    for {set index 0} {$index < $count} {incr index} {
        set first [expr {$index * $total / $count}]
        set last [expr {($index + 1) * $total / $count - 1}]
        set run {}
        foreach entry [lrange $placed $first $last] {
            lappend run [lindex $entry 0]
        }
        lappend runs $run
    }
    return $runs
}

# A run whose sinks lie on both sides of a macro is routed round it, and
# its copy of the leaf buffer at the run's centre leaves the far sinks
# behind the macro. On run reduced-20 such a run of engine 0's slot map
# took 95.6 um of wire for 27.7 um of half-perimeter, and its clock pins
# slewed at 83 ps. Sinks are therefore grouped first, two sinks falling in
# one group when the box between their centres meets no macro, and each
# group is cut into runs of its own.
proc leaf_macro_boxes {} {
    if {![info exists ::leaf_macro_boxes]} {
        set ::leaf_macro_boxes {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {[[$inst getMaster] isBlock]} {
                set box [$inst getBBox]
                lappend ::leaf_macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $::leaf_macro_boxes
}

proc leaf_path_meets_macro {x1 y1 x2 y2} {
    set low_x [expr {min($x1, $x2)}]
    set high_x [expr {max($x1, $x2)}]
    set low_y [expr {min($y1, $y2)}]
    set high_y [expr {max($y1, $y2)}]
    foreach box [leaf_macro_boxes] {
        lassign $box box_x1 box_y1 box_x2 box_y2
        if {$low_x < $box_x2 && $high_x > $box_x1 && $low_y < $box_y2 && $high_y > $box_y1} {
            return 1
        }
    }
    return 0
}

proc leaf_groups {sinks} {
    set count [llength $sinks]
    set centres [lmap sink $sinks {leaf_inst_centre [$sink getInst]}]
    for {set index 0} {$index < $count} {incr index} {
        set root($index) $index
    }
    for {set first 0} {$first < $count} {incr first} {
        for {set second [expr {$first + 1}]} {$second < $count} {incr second} {
            if {[leaf_path_meets_macro {*}[lindex $centres $first] {*}[lindex $centres $second]]} {
                continue
            }
            set a $first
            while {$root($a) != $a} {
                set a $root($a)
            }
            set b $second
            while {$root($b) != $b} {
                set b $root($b)
            }
            if {$a != $b} {
                set root([expr {max($a, $b)}]) [expr {min($a, $b)}]
            }
        }
    }
    set groups [dict create]
    for {set index 0} {$index < $count} {incr index} {
        set top $index
        while {$root($top) != $top} {
            set top $root($top)
        }
        dict lappend groups $top [lindex $sinks $index]
    }
    return [dict values $groups]
}

proc leaf_runs {sinks span_limit dbu} {
    set runs {}
    foreach group [leaf_groups $sinks] {
        lappend runs {*}[leaf_span_runs $group $span_limit $dbu]
    }
    return $runs
}

proc leaf_run_centre {run} {
    set x_sum 0
    set y_sum 0
    foreach sink $run {
        lassign [leaf_inst_centre [$sink getInst]] x y
        incr x_sum $x
        incr y_sum $y
    }
    return [list [expr {$x_sum / [llength $run]}] [expr {$y_sum / [llength $run]}]]
}

# SPLIT
# Every run but the one nearest the leaf buffer gets a copy of that buffer,
# driven from the same parent net, so the depth of every path stays the same.
proc leaf_split {block net span_limit dbu} {
    set driver [$net getFirstOutput]
    set leaf_buffer [$driver getInst]
    # Buffers that drive a net of their own, such as macro clock taps, stay
    # on the leaf buffer. Dummy loads move with their run.
    set sinks {}
    foreach iterm [$net getITerms] {
        if {$iterm eq $driver || ![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set output [$inst getFirstOutput]
        if {[leaf_is_repeater $inst] && $output ne "NULL" && [$output getNet] ne "NULL"} {
            continue
        }
        lappend sinks $iterm
    }
    set runs [leaf_runs $sinks $span_limit $dbu]
    if {[llength $runs] < 2} {
        return 0
    }

    # Run kept by the leaf buffer
    lassign [leaf_inst_centre $leaf_buffer] buffer_x buffer_y
    set kept 0
    set kept_distance ""
    for {set index 0} {$index < [llength $runs]} {incr index} {
        lassign [leaf_run_centre [lindex $runs $index]] x y
        set distance [expr {abs($x - $buffer_x) + abs($y - $buffer_y)}]
        if {$kept_distance eq "" || $distance < $kept_distance} {
            set kept $index
            set kept_distance $distance
        }
    }

    set master [$leaf_buffer getMaster]
    set input ""
    foreach iterm [$leaf_buffer getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            set input $iterm
        }
    }
    if {$input eq ""} {
        utl::error FLW 950 "leaf buffer [$leaf_buffer getName] has no input net"
    }
    set output_name [[$driver getMTerm] getName]
    set input_name [[$input getMTerm] getName]

    set added 0
    for {set index 0} {$index < [llength $runs]} {incr index} {
        if {$index == $kept} {
            continue
        }
        set suffix 0
        while {[$block findInst "[$leaf_buffer getName]_split$suffix"] ne "NULL"
               || [$block findNet "[$net getName]_split$suffix"] ne "NULL"} {
            incr suffix
        }
        set copy [odb::dbInst_create $block $master "[$leaf_buffer getName]_split$suffix"]
        set copy_net [odb::dbNet_create $block "[$net getName]_split$suffix"]
        $copy_net setSigType CLOCK
        [$copy findITerm $input_name] connect [$input getNet]
        [$copy findITerm $output_name] connect $copy_net
        foreach sink [lindex $runs $index] {
            $sink disconnect
            $sink connect $copy_net
        }
        lassign [leaf_run_centre [lindex $runs $index]] x y
        $copy setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $copy setPlacementStatus PLACED
        incr added
    }
    return $added
}
