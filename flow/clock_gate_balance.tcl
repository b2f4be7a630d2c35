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
# comes nearest to the register mean, leaving out the nets in taken.
# Returns the net it left and the net it joined, or "".
proc balance_move_up {gate offset wire_ps_per_um dbu taken} {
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
        if {[dict exists $taken [$net getName]]} {
            continue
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
    return [list $left $best]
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
               || [$block findNet "[$gate getName]_delay${suffix}_clk"] ne "NULL"} {
            incr suffix
        }
        # Net and buffer names differ, as for the macro taps.
        set buffer [odb::dbInst_create $block $master "[$gate getName]_delay$suffix"]
        set output [odb::dbNet_create $block "[$gate getName]_delay${suffix}_clk"]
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

# Largest distance of a gate group from the register mean
proc balance_worst {offsets} {
    set worst 0.0
    dict for {gate_name offset} $offsets {
        set worst [expr {max($worst, abs($offset))}]
    }
    return $worst
}

proc balance_reconnect {block gate_name net_name} {
    set clock_pin [[$block findInst $gate_name] findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect [$block findNet $net_name]
}

# REGISTERS ABOVE THE LEAVES
# The tree builder can hang a register on a branch net beside that branch's
# leaf buffers, one level above its siblings (run base-09: a response FIFO
# register of fabric_clk 40 ps before the mean). Such a register moves to the
# output of the nearest leaf buffer on that net. Inverters are left out, and
# so are the tree's dummy loads, whose outputs drive nothing.
proc balance_leaf_below {net register} {
    lassign [$register getLocation] register_x register_y
    set best ""
    set best_distance 0
    foreach load [$net getITerms] {
        set inst [$load getInst]
        if {$inst eq $register || [$load getIoType] ne "INPUT"} {
            continue
        }
        set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
        if {$cell eq "NULL" || ![$cell is_buffer]} {
            continue
        }
        set output [$inst getFirstOutput]
        if {$output eq "NULL" || [set leaf [$output getNet]] eq "NULL" || [llength [$leaf getITerms]] < 2} {
            continue
        }
        set below_leaf 0
        foreach sink [$leaf getITerms] {
            if {[$sink getIoType] eq "INPUT" && [balance_is_repeater [$sink getInst]]} {
                set below_leaf 1
            }
        }
        if {$below_leaf} {
            continue
        }
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $register_x) + abs($y - $register_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    return $best
}

set lifted 0
foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock] || [set net [$iterm getNet]] eq "NULL"} {
        continue
    }
    set leaf [balance_leaf_below $net [$iterm getInst]]
    if {$leaf eq ""} {
        continue
    }
    $iterm disconnect
    $iterm connect $leaf
    utl::info FLW 980 "register [[$iterm getInst] getName] moved from [$net getName] to leaf [$leaf getName]"
    incr lifted
}
utl::info FLW 981 "$lifted registers moved below the leaf buffers of their branch"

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
set move_rounds 4
set moved_gates [dict create]
set held_gates [dict create]
set left_nets {}
set last_moves {}
set last_worst ""
set one_per_net 0
set delay_buffers 0
for {set round 1} {$round <= $move_rounds + 1} {incr round} {
    estimate_parasitics -placement
    lassign [balance_groups] register_mean offsets

    # The move estimate ignores the load that a gate adds to the net it
    # joins, which also slows every gate below that net. In run reduced-04,
    # thirteen gates moved onto one long net in one round and put three gates
    # below it at +66 ps. A round that leaves the worst gate later than before
    # is undone whole, and later rounds move one gate a net. Otherwise a moved
    # gate that came no nearer the mean goes back and stays.
    set worst [balance_worst $offsets]
    set undone 0
    if {$last_worst ne "" && $worst > $last_worst} {
        utl::info FLW 979 [format "round %d left the worst gate at %+.1f ps, from %+.1f, so its moves are undone" \
                               [expr {$round - 1}] $worst $last_worst]
        foreach move $last_moves {
            lassign $move gate_name left_name offset
            balance_reconnect $block $gate_name $left_name
            dict unset moved_gates $gate_name
            incr undone
        }
        set one_per_net 1
    } else {
        foreach move $last_moves {
            lassign $move gate_name left_name offset
            set now [dict get $offsets $gate_name]
            if {abs($now) >= abs($offset)} {
                balance_reconnect $block $gate_name $left_name
                dict set held_gates $gate_name 1
                dict unset moved_gates $gate_name
                utl::info FLW 978 [format "clock gate %s back on %s, at %+.1f ps after the move" $gate_name $left_name $now]
                incr undone
            }
        }
    }
    set last_moves {}
    if {$undone} {
        estimate_parasitics -placement
        lassign [balance_groups] register_mean offsets
        set worst [balance_worst $offsets]
    }
    set last_worst $worst
    if {$round > $move_rounds} {
        break
    }

    set outside {}
    dict for {gate_name offset} $offsets {
        if {abs($offset) > $gate_offset_limit && [$block findInst ${gate_name}_tap] eq "NULL"
            && ![dict exists $held_gates $gate_name]} {
            lappend outside [list $gate_name $offset]
        }
    }
    if {![llength $outside]} {
        break
    }

    set taken [dict create]
    foreach entry $outside {
        lassign $entry gate_name offset
        set gate [$block findInst $gate_name]
        if {$offset > 0} {
            set move [balance_move_up $gate $offset $wire_ps_per_um $dbu $taken]
            if {$move eq ""} {
                utl::warn FLW 975 [format "clock gate %s at %+.1f ps has no earlier net above it" $gate_name $offset]
                continue
            }
            lassign $move left joined
            lappend left_nets [$left getName]
            lappend last_moves [list $gate_name [$left getName] $offset]
            if {$one_per_net} {
                dict set taken [$joined getName] 1
            }
        } else {
            incr delay_buffers [balance_delay $block $gate $offset $delay_master $delay_buffer_ps]
        }
        dict set moved_gates $gate_name 1
    }
    source $::env(FLOW_DIR)/global_connect.tcl
    detailed_placement
}

# Nets are pruned once every move is settled, so that an undone move still
# finds the net it left. They are found again by name, since pruning one can
# remove another.
foreach name [lsort -unique $left_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        balance_prune $net
    }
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
