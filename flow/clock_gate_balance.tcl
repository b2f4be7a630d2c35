# CLOCK NETWORK
proc balance_is_repeater {inst} {
    set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
    if {$cell eq "NULL"} {
        return 0
    }
    return [expr {[$cell is_buffer] || [$cell is_inverter]}]
}

proc balance_input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return ""
}

# Late arrival of the rising edge, in ps, at the slow corner
proc balance_arrival {iterm} {
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} {
        return ""
    }
    return [sta::time_sta_ui [$path arrival]]
}

# GROUPS
# Register clock pins are grouped by the gate above them, found through
# buffers and inverters. The result is the register mean and each gate's
# group mean less that mean.
proc balance_groups {} {
    sta::worst_slack_cmd max
    set owner [dict create]
    set sums [dict create]
    set counts [dict create]
    set total 0.0
    set count 0
    foreach pin [all_registers -clock core_clk -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set arrival [balance_arrival $iterm]
        if {$arrival eq ""} {
            utl::error FLW 970 "no core_clk arrival at [[$iterm getInst] getName]"
        }
        set net [$iterm getNet]
        if {![dict exists $owner $net]} {
            set above $net
            set gate ""
            while {[set driver [$above getFirstOutput]] ne "NULL"} {
                if {![balance_is_repeater [$driver getInst]]} {
                    set gate [[$driver getInst] getName]
                    break
                }
                set above [balance_input_net [$driver getInst]]
                if {$above eq ""} {
                    break
                }
            }
            dict set owner $net $gate
        }
        set gate [dict get $owner $net]
        set total [expr {$total + $arrival}]
        incr count
        if {$gate eq ""} {
            continue
        }
        if {![dict exists $sums $gate]} {
            dict set sums $gate 0.0
        }
        dict set sums $gate [expr {[dict get $sums $gate] + $arrival}]
        dict incr counts $gate
    }
    if {!$count} {
        utl::error FLW 971 "core_clk reaches no register clock pin"
    }
    set mean [expr {$total / $count}]
    set offsets [dict create]
    dict for {gate sum} $sums {
        dict set offsets $gate [expr {$sum / [dict get $counts $gate] - $mean}]
    }
    return [list $mean $offsets]
}

# LATE GATES
# The CLK pin moves to the net above it whose driver arrival plus the wire
# comes nearest to the register mean. Returns the net it left, or "".
proc balance_move_up {gate offset wire_ps_per_um dbu} {
    set clock_pin [$gate findITerm CLK]
    set left [$clock_pin getNet]
    set target [expr {[balance_arrival $clock_pin] - $offset}]
    lassign [$gate getLocation] gate_x gate_y
    set best ""
    set best_error [expr {abs($offset)}]
    set net $left
    while {[set driver [$net getFirstOutput]] ne "NULL" && [balance_is_repeater [$driver getInst]]} {
        set net [balance_input_net [$driver getInst]]
        if {$net eq ""} {
            break
        }
        set source [$net getFirstOutput]
        if {$source eq "NULL"} {
            break
        }
        lassign [[$source getInst] getLocation] x y
        set distance [expr {(abs($x - $gate_x) + abs($y - $gate_y)) / double($dbu)}]
        set error [expr {abs([balance_arrival $source] + $wire_ps_per_um * $distance - $target)}]
        if {$error < $best_error} {
            set best $net
            set best_error $error
        }
    }
    if {$best eq ""} {
        return ""
    }
    $clock_pin disconnect
    $clock_pin connect $best
    utl::info FLW 972 [format "clock gate %s at %+.1f ps moved to %s" [$gate getName] $offset [$best getName]]
    return $left
}

# A repeater left without a load is removed, and so on up the tree.
proc balance_prune {net} {
    while {![llength [$net getBTerms]] && [llength [$net getITerms]] == 1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![balance_is_repeater [$driver getInst]]} {
            return
        }
        set inst [$driver getInst]
        set name [$inst getName]
        set above [balance_input_net $inst]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        utl::info FLW 973 "removed $name with no load"
        if {$above eq ""} {
            return
        }
        set net $above
    }
}

# EARLY GATES
# A chain of delay buffers is placed at the gate, between its clock net and
# its CLK pin. Returns the number of buffers added.
proc balance_delay {block gate offset master buffer_ps} {
    set count [expr {max(1, int(round(-$offset / $buffer_ps)))}]
    set clock_pin [$gate findITerm CLK]
    set net [$clock_pin getNet]
    lassign [$gate getLocation] x y
    set suffix 0
    for {set index 0} {$index < $count} {incr index} {
        while {[$block findInst "[$gate getName]_delay$suffix"] ne "NULL"
               || [$block findNet "[$gate getName]_delay$suffix"] ne "NULL"} {
            incr suffix
        }
        set buffer [odb::dbInst_create $block $master "[$gate getName]_delay$suffix"]
        set output [odb::dbNet_create $block "[$gate getName]_delay$suffix"]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set net $output
    }
    $clock_pin disconnect
    $clock_pin connect $net
    utl::info FLW 974 [format "clock gate %s at %+.1f ps gets %d delay buffers" [$gate getName] $offset $count]
    return $count
}

# ROUNDS
# Only gates outside the limit are touched. Gates that drive the macros hang
# on their own tap buffers and are never moved here. A BUFx2 in front of a
# gate adds about 22 ps at WC.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set gate_offset_limit 25.0
set wire_ps_per_um 0.2
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set delay_buffer_ps 22.0
set moved_gates [dict create]
set delay_buffers 0
for {set round 1} {$round <= 3} {incr round} {
    estimate_parasitics -placement
    lassign [balance_groups] register_mean offsets
    set outside {}
    dict for {gate_name offset} $offsets {
        if {abs($offset) > $gate_offset_limit && [$block findInst ${gate_name}_tap] eq "NULL"} {
            lappend outside [list $gate_name $offset]
        }
    }
    if {![llength $outside]} {
        break
    }

    set left_nets {}
    foreach entry $outside {
        lassign $entry gate_name offset
        set gate [$block findInst $gate_name]
        if {$offset > 0} {
            set left [balance_move_up $gate $offset $wire_ps_per_um $dbu]
            if {$left eq ""} {
                utl::warn FLW 975 [format "clock gate %s at %+.1f ps has no earlier net above it" $gate_name $offset]
                continue
            }
            lappend left_nets [$left getName]
        } else {
            incr delay_buffers [balance_delay $block $gate $offset $delay_master $delay_buffer_ps]
        }
        dict set moved_gates $gate_name 1
    }
    # Nets are found again by name, since pruning one can remove another.
    foreach name [lsort -unique $left_nets] {
        set net [$block findNet $name]
        if {$net ne "NULL"} {
            balance_prune $net
        }
    }
    source $::env(FLOW_DIR)/global_connect.tcl
    detailed_placement
}

# REPORT
estimate_parasitics -placement
lassign [balance_groups] register_mean offsets
utl::info FLW 976 [format "clock gate balance moved %d gates and added %d delay buffers, core_clk mean %.1f ps" \
                       [dict size $moved_gates] $delay_buffers $register_mean]
dict for {gate_name offset} $offsets {
    if {abs($offset) > $gate_offset_limit} {
        utl::warn FLW 977 [format "clock gate %s still at %+.1f ps from the mean" $gate_name $offset]
    }
}
