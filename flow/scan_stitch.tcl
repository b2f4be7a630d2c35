set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)
set fabric_chains $::env(SCAN_FABRIC_CHAINS)

# SCAN FLOPS BY DOMAIN
# Chains stay within one clock domain, so no lockup latch is needed. Chains
# 0 up to the fabric ones hold core_clk registers; the last ones hold
# fabric_clk registers, whose pins sit lowest on the west edge.
proc scan_flops {clock} {
    set flops {}
    foreach cell [all_registers -clock $clock -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }
    return $flops
}
set core_flops [scan_flops core_clk]
set fabric_flops [scan_flops fabric_clk]
foreach inst $fabric_flops {
    if {[lsearch -exact $core_flops $inst] >= 0} {
        utl::error FLW 931 "[$inst getName] is clocked by both core_clk and fabric_clk"
    }
}
set total [llength [concat $core_flops $fabric_flops]]
set scan_count 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_count
    }
}
if {$scan_count != $total} {
    utl::error FLW 932 "$scan_count scan flops, but only $total are reached by a clock"
}

# ORDER BY LOCATION
# The 2n flops nearest a domain's scan pins become the ends of its n chains,
# paired in angle order from the north, so that every chain starts and ends
# as near its pins as the domain allows. The other flops are cut into n equal
# wedges seen from the pins, and each chain snakes out through one half of
# its wedge and back through the other, in rings 2 um deep.
proc pin_centre {block first count} {
    set sum_x 0
    set sum_y 0
    for {set chain $first} {$chain < $first + $count} {incr chain} {
        foreach port [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
            set bterm [$block findBTerm $port]
            if {$bterm eq "NULL"} {
                utl::error FLW 933 "no port $port"
            }
            set box [$bterm getBBox]
            set sum_x [expr {$sum_x + [$box xCenter]}]
            set sum_y [expr {$sum_y + [$box yCenter]}]
        }
    }
    return [list [expr {$sum_x / (2.0 * $count)}] [expr {$sum_y / (2.0 * $count)}]]
}

proc rings {entries depth} {
    set inner [lindex [lsort -real -index 2 $entries] 0 2]
    set groups [dict create]
    foreach entry $entries {
        dict lappend groups [expr {int(([lindex $entry 2] - $inner) / $depth)}] $entry
    }
    set ordered {}
    set direction -increasing
    foreach ring [lsort -integer [dict keys $groups]] {
        lappend ordered {*}[lsort -real $direction -index 3 [dict get $groups $ring]]
        set direction [expr {$direction eq "-increasing" ? "-decreasing" : "-increasing"}]
    }
    return $ordered
}

proc order_chains {block flops first count} {
    lassign [pin_centre $block $first $count] centre_x centre_y
    if {[llength $flops] < 2 * $count} {
        utl::error FLW 935 "[llength $flops] flops cannot fill $count chains"
    }
    set entries {}  ;# instance, distance, radius, angle
    foreach inst $flops {
        set box [$inst getBBox]
        set dx [expr {([$box xMin] + [$box xMax]) / 2.0 - $centre_x}]
        set dy [expr {([$box yMin] + [$box yMax]) / 2.0 - $centre_y}]
        lappend entries [list $inst [expr {abs($dx) + abs($dy)}] [expr {hypot($dx, $dy)}] [expr {atan2($dy, $dx)}]]
    }
    set by_distance [lsort -real -index 1 $entries]
    set ends [lsort -real -decreasing -index 3 [lrange $by_distance 0 [expr {2 * $count - 1}]]]
    set body [lsort -real -decreasing -index 3 [lrange $by_distance [expr {2 * $count}] end]]

    set depth [expr {2.0 * [$block getDbUnitsPerMicron]}]
    set size [llength $body]
    set ordered {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set wedge [lrange $body [expr {$chain * $size / $count}] [expr {($chain + 1) * $size / $count - 1}]]
        set half [expr {[llength $wedge] / 2}]
        set outward [rings [lrange $wedge 0 [expr {$half - 1}]] $depth]
        set inward [lreverse [rings [lrange $wedge $half end] $depth]]
        set chain_flops [list [lindex $ends [expr {2 * $chain}] 0]]
        foreach entry [concat $outward $inward] {
            lappend chain_flops [lindex $entry 0]
        }
        lappend chain_flops [lindex $ends [expr {2 * $chain + 1}] 0]
        lappend ordered $chain_flops
    }
    return $ordered
}
set core_chains [expr {$chains - $fabric_chains}]
set ordered [concat [order_chains $block $core_flops 0 $core_chains] \
                    [order_chains $block $fabric_flops $core_chains $fabric_chains]]

# PORT BUFFERS
# Each scan port gets a BUFx2 of its own at the pin. A buffer that is alone
# with the port on its net, from the flow's port buffering or an earlier
# stitch, is kept. Otherwise all else on the port's net moves to a new net
# behind a new buffer.
proc new_net {block name} {
    set net [odb::dbNet_create $block $name]
    for {set suffix 1} {$net eq "NULL"} {incr suffix} {
        set net [odb::dbNet_create $block ${name}_$suffix]
    }
    return $net
}

proc drop_tie {net} {
    if {[llength [$net getBTerms]]} {
        return
    }
    set iterms [$net getITerms]
    if {[llength $iterms] == 1 && [string match TIE* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
        odb::dbInst_destroy [[lindex $iterms 0] getInst]
        set iterms {}
    }
    if {![llength $iterms]} {
        odb::dbNet_destroy $net
    }
}

proc port_buffer {block port master} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        utl::error FLW 933 "no port $port"
    }
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set port_pin [expr {$input ? "A" : "Y"}]
    set stem [string map {[ _ ] {}} $port]

    set net [$bterm getNet]
    if {$net ne "NULL" && [llength [$net getBTerms]] > 1} {
        $bterm disconnect
        set net NULL
    }
    if {$net eq "NULL"} {
        set net [new_net $block $port]
        $bterm connect $net
    }

    set buffer NULL
    set iterms [$net getITerms]
    if {[llength $iterms] == 1} {
        set iterm [lindex $iterms 0]
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq $port_pin} {
            set buffer $inst
            if {[$buffer getName] ne "port_buffer_$stem" && [$block findInst port_buffer_$stem] eq "NULL"} {
                $buffer rename port_buffer_$stem
            }
            if {$input && [[$buffer findITerm Y] getNet] eq "NULL"} {
                [$buffer findITerm Y] connect [new_net $block ${stem}_inner]
            }
        }
    }
    if {$buffer eq "NULL"} {
        set inner [new_net $block ${stem}_inner]
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $inner
        }
        set buffer [odb::dbInst_create $block $master port_buffer_$stem]
        if {$buffer eq "NULL"} {
            utl::error FLW 938 "port_buffer_$stem exists but is not alone with $port"
        }
        [$buffer findITerm $port_pin] connect $net
        if {$input} {
            [$buffer findITerm Y] connect $inner
        } else {
            drop_tie $inner
        }
    }

    set box [$bterm getBBox]
    set core [$block getCoreArea]
    set width [[$buffer getMaster] getWidth]
    set height [[$buffer getMaster] getHeight]
    set x [expr {min(max([$box xCenter] - $width / 2, [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max([$box yCenter] - $height / 2, [$core yMin]), [$core yMax] - $height)}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
for {set chain 0} {$chain < $chains} {incr chain} {
    set in_buffer($chain) [port_buffer $block "scan_in\[$chain\]" $buffer_master]
    set out_buffer($chain) [port_buffer $block "scan_out\[$chain\]" $buffer_master]
}

# STITCH
# SDFH has only QN, so every stage inverts. The scan_out ports are tied low
# in the RTL, so their buffers are moved to the chains' last QN, and a tie
# cell left without a load is removed. A netlist stitched before is stitched
# again in the same way.
proc pin_distance {block port inst} {
    set pin [[$block findBTerm $port] getBBox]
    set box [$inst getBBox]
    set dx [expr {[$pin xCenter] - ([$box xMin] + [$box xMax]) / 2.0}]
    set dy [expr {[$pin yCenter] - ([$box yMin] + [$box yMax]) / 2.0}]
    return [expr {(abs($dx) + abs($dy)) / [$block getDbUnitsPerMicron]}]
}

set list_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
set farthest 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set flops [lindex $ordered $chain]
    set clock [expr {$chain < $core_chains ? "core_clk" : "fabric_clk"}]
    set previous [[$in_buffer($chain) findITerm Y] getNet]
    foreach inst $flops {
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} {
            $si disconnect
        }
        $si connect $previous
        set previous [[$inst findITerm QN] getNet]
    }

    set buffer_input [$out_buffer($chain) findITerm A]
    set old_net [$buffer_input getNet]
    if {$old_net ne "NULL"} {
        $buffer_input disconnect
        drop_tie $old_net
    }
    $buffer_input connect $previous

    set farthest [expr {max($farthest, [pin_distance $block "scan_in\[$chain\]" [lindex $flops 0]], \
                                       [pin_distance $block "scan_out\[$chain\]" [lindex $flops end]])}]
    set length [llength $flops]
    puts $list_file "chain $chain $clock scan_in\[$chain\] scan_out\[$chain\] length $length inverted [expr {$length % 2}]"
    foreach inst $flops {
        puts $list_file [$inst getName]
    }
}
close $list_file

# PORT NETS
for {set chain 0} {$chain < $chains} {incr chain} {
    foreach port [list "scan_in\[$chain\]" "scan_out\[$chain\]"] buffer [list $in_buffer($chain) $out_buffer($chain)] {
        set net [[$block findBTerm $port] getNet]
        if {[llength [$net getBTerms]] != 1 || [llength [$net getITerms]] != 1 || [[lindex [$net getITerms] 0] getInst] ne $buffer} {
            utl::error FLW 936 "$port meets more than its port buffer [$buffer getName]"
        }
    }
    set first_net [[$in_buffer($chain) findITerm Y] getNet]
    if {[llength [$first_net getITerms]] != 2} {
        utl::error FLW 937 "[$in_buffer($chain) getName] drives [expr {[llength [$first_net getITerms]] - 1}] pins, not one SI"
    }
}
utl::info FLW 934 [format "scan stitch: %d chains, %d core_clk and %d fabric_clk flops, %d port buffers, chain ends at most %.1f um from their pins" \
    $chains [llength $core_flops] [llength $fabric_flops] [expr {2 * $chains}] $farthest]
