foreach name {ECO_INPUT_ODB PROJECT_SDC CORNERS FILL_CELLS DONT_USE_CELLS RESULTS_DIR REPORTS_DIR
              CELL_PAD_IN_SITES_DETAIL_PLACEMENT FASTROUTE_TCL MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER
              DETAILED_ROUTE_END_ITERATION MAX_REPAIR_ANTENNAS_ITER_DRT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "eco: $name is not set"
    }
}
if {![file readable $::env(ECO_INPUT_ODB)]} {
    error "eco: no readable input database $::env(ECO_INPUT_ODB)"
}
if {[lsort $::env(CORNERS)] ne {BC WC}} {
    error "eco: CORNERS must be WC and BC, not $::env(CORNERS)"
}
set setup_margin 0
if {[info exists ::env(ECO_SETUP_MARGIN_PS)] && $::env(ECO_SETUP_MARGIN_PS) ne ""} {
    set setup_margin $::env(ECO_SETUP_MARGIN_PS)
}
set hold_margin 0
if {[info exists ::env(ECO_HOLD_MARGIN_PS)] && $::env(ECO_HOLD_MARGIN_PS) ne ""} {
    set hold_margin $::env(ECO_HOLD_MARGIN_PS)
}

# DESIGN
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT_ODB)
set block [ord::get_db_block]
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)

# NAMES
# A net named like an instance makes the Verilog netlist illegal, and its
# SPEF nodes are read as that instance's pins (STA-1652). Databases built
# before the clock steps named their nets apart (run base-10) carry such
# nets, so they are renamed here. Their wires stay as they are.
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] eq "NULL"} {
        continue
    }
    set new_name "${name}_clk"
    while {[$block findNet $new_name] ne "NULL"} {
        append new_name _net
    }
    $net rename $new_name
    incr renamed
}
utl::info FLW 957 "eco: $renamed nets renamed apart from instances of the same name"

proc report_figures {stage} {
    foreach corner $::env(CORNERS) {
        set setup [sta::time_sta_ui [sta::worst_slack_scene $corner max]]
        set setup_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $corner max]]
        set hold [sta::time_sta_ui [sta::worst_slack_scene $corner min]]
        set hold_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $corner min]]
        utl::info FLW 950 [format "eco %s %s: setup %.1f ps (TNS %.1f ps), hold %.1f ps (TNS %.1f ps)" \
                               $stage $corner $setup $setup_tns $hold $hold_tns]
    }
    # The fanout count crashed this OpenROAD (signal 11 in CheckFanouts)
    # unless report_check_types had run before it.
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/6_eco_$stage.rpt
    utl::info FLW 951 [format "eco %s: %d slew, %d capacitance and %d fanout violations" $stage \
                           [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
                           [sta::max_fanout_violation_count]]
}

# With ECO_REPAIR at 0 the stage only renames.
if {[info exists ::env(ECO_REPAIR)] && $::env(ECO_REPAIR) == 0} {
    write_db $::env(RESULTS_DIR)/6_1_fill.odb
    utl::info FLW 958 "eco: no repair, $renamed nets renamed"
    exit
}

# PARASITICS
# The input's own extraction is read for each corner. Extraction is never
# run in this session, because it rewrites the wires of the database that
# it runs on: run base-10's renamed database, written after it, kept a
# twentieth of its M2 segments, and the router then met 1,292,835 markers.
if {$renamed} {
    error "eco: $renamed nets were renamed, so the input's parasitics no longer match; rename with ECO_REPAIR=0 and extract first"
}
if {![info exists ::env(ECO_INPUT_SPEF)] || ![file readable $::env(ECO_INPUT_SPEF)]} {
    error "eco: no readable parasitics for the input (ECO_INPUT_SPEF)"
}
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO_INPUT_SPEF)
}

# The port budgets count from the mean register arrival, so the SDC is read
# with the clock tree in place.
set ::clock_tree_built 1
source $::env(PROJECT_SDC)
report_figures before

# CLOCK LEAVES
# Leaves whose register clock pins are slow on the extracted parasitics are
# split into shorter runs below, as the tree step does on its estimate. The
# limit is at the slow corner: on run base-10 the worst leaf read 75.9 ps
# there and 66.6 ps at the typical corner, where sign-off allows 60 ps, so
# 55 ps here leaves room for the new nets' routes.
source $::env(FLOW_DIR)/clock_leaf.tcl
set dbu [$block getDefUnits]
set leaf_slew_limit 55.0
set leaf_span_limit 12.0
set slow_leaves [leaf_nets_over $leaf_slew_limit]
foreach entry $slow_leaves {
    lassign $entry net slew
    utl::info FLW 946 [format "eco: clock leaf %s at %.1f ps of slew" [$net getName] $slew]
}

# WINDOW LEAVES
# The specification keeps every register within 40 ps of its clock's mean
# arrival. A leaf with a register later than 35 ps after the mean at the
# slow corner is split as well, which shortens its wire and its load: on
# run base-12 the latest registers (+41.5 ps) hung on leaves of eight and
# nine sinks that took 47 ps from their parent. A leaf with a register
# more than 35 ps before the mean gets a copy of its buffer in front of it,
# unless that would push its latest register past the limit. A late leaf
# of several registers whose buffer's input is itself too late to leave
# room for a leaf stage is not split: the split shortens only the leaf's
# own wire, and its new buffers load the parent net, which is the cause.
# On run reduced-19 seven such leaves at the west edge were split onto a
# parent 50 um from its driver, and hold failed there by 20 ps at the fast
# corner.
proc clock_pin_arrivals {clock} {
    set arrivals [dict create]
    foreach pin [all_registers -clock $clock -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock] || [$iterm getNet] eq "NULL"} {
            continue
        }
        dict set arrivals $iterm [expr {[get_property $pin arrival_max_rise]}]
    }
    return $arrivals
}

proc report_window {stage} {
    foreach clock {core_clk fabric_clk} {
        set values [dict values [clock_pin_arrivals $clock]]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        utl::info FLW 947 [format "eco %s: %s at the slow corner %+.1f/%+.1f ps around its mean" $stage $clock \
                               [expr {[tcl::mathfunc::min {*}$values] - $mean}] [expr {[tcl::mathfunc::max {*}$values] - $mean}]]
    }
}

report_window extracted
set window_limit 35.0
set leaf_delay_ps 15.0

# GATE TAPS
# The tree is balanced on the placement estimate, but the routed clock nets
# of some gated subtrees are two to three times longer than that estimate:
# on base-16 the read-port gates, whose subtrees cross the macro row, put
# their registers up to +90 ps from the mean. A clock gate whose registers
# are late as a group takes its clock one level up the tree, from the input
# net of the buffer that drives it, where that brings its registers nearer
# the mean and its enable keeps the margin below.
proc subtree_registers {net} {
    set registers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
            continue
        }
        if {[leaf_is_repeater $inst] || [string match ICG* [$master getName]]} {
            set output [$inst getFirstOutput]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend registers {*}[subtree_registers [$output getNet]]
            }
        } else {
            lappend registers $inst
        }
    }
    return $registers
}

proc pin_arrival {name} {
    return [get_property [get_pins $name] arrival_max_rise]
}

# Net at the input of the buffer that drives a leaf net
proc leaf_parent_net {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return ""
    }
    foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return ""
}

# Latest arrival at the input of the buffer that drives a leaf net
proc leaf_input_arrival {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return ""
    }
    set inst [$driver getInst]
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            return [pin_arrival "[$inst getName]/[[$iterm getMTerm] getName]"]
        }
    }
    return ""
}

proc leaf_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks $iterm
        }
    }
    return $sinks
}

set gate_enable_margin_ps 50.0
set register_arrival [dict create]
set core_arrivals [clock_pin_arrivals core_clk]
dict for {iterm arrival} $core_arrivals {
    dict set register_arrival [[$iterm getInst] getName] $arrival
}
set core_mean [expr {[tcl::mathop::+ {*}[dict values $core_arrivals]] / [dict size $core_arrivals]}]
set gate_taps {}
set tapped_registers [dict create]
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    set gated_net [[$inst findITerm GCLK] getNet]
    if {$clock_net eq "NULL" || $gated_net eq "NULL" || [$clock_net getFirstOutput] eq "NULL"} {
        continue
    }
    set buffer [[$clock_net getFirstOutput] getInst]
    set cell [sta::find_liberty_cell [[$buffer getMaster] getName]]
    if {$cell eq "NULL" || ![$cell is_buffer]} {
        continue
    }
    set buffer_input ""
    foreach iterm [$buffer getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            set buffer_input $iterm
        }
    }
    if {$buffer_input eq ""} {
        continue
    }
    set offsets {}
    set names {}
    foreach register [subtree_registers $gated_net] {
        set name [$register getName]
        if {[dict exists $register_arrival $name]} {
            lappend offsets [expr {[dict get $register_arrival $name] - $core_mean}]
            lappend names $name
        }
    }
    if {![llength $offsets]} {
        continue
    }
    set low [tcl::mathfunc::min {*}$offsets]
    set high [tcl::mathfunc::max {*}$offsets]
    if {$high <= $window_limit} {
        continue
    }
    set shift [expr {[pin_arrival [$inst getName]/CLK]
                     - [pin_arrival [$buffer getName]/[[$buffer_input getMTerm] getName]]}]
    set before [expr {max(abs($low), abs($high))}]
    set after [expr {max(abs($low - $shift), abs($high - $shift))}]
    set enable_slack [expr {min([get_property [get_pins [$inst getName]/ENA] slack_max],
                                [get_property [get_pins [$inst getName]/SE] slack_max])}]
    if {$after >= $before || $enable_slack - $shift < $gate_enable_margin_ps} {
        utl::info FLW 909 [format "eco: clock gate %s kept, registers %+.1f/%+.1f ps, %+.1f/%+.1f ps one level up, enable slack %.1f ps" \
                               [$inst getName] $low $high [expr {$low - $shift}] [expr {$high - $shift}] $enable_slack]
        continue
    }
    lappend gate_taps [list $inst $buffer_input]
    foreach name $names {
        dict set tapped_registers $name 1
    }
    utl::info FLW 908 [format "eco: clock gate %s taken from %s, registers %+.1f/%+.1f ps, %+.1f/%+.1f ps expected, enable slack %.1f ps" \
                           [$inst getName] [[$buffer_input getNet] getName] $low $high [expr {$low - $shift}] [expr {$high - $shift}] $enable_slack]
}
set late_leaves {}
set held_leaves {}
set early_leaves {}
foreach clock {core_clk fabric_clk} {
    set arrivals [clock_pin_arrivals $clock]
    if {![dict size $arrivals]} {
        continue
    }
    set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
    set leaf_low [dict create]
    set leaf_high [dict create]
    dict for {iterm arrival} $arrivals {
        if {[dict exists $tapped_registers [[$iterm getInst] getName]]} {
            continue
        }
        set net [$iterm getNet]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![leaf_is_repeater [$driver getInst]]} {
            continue
        }
        if {![dict exists $leaf_low $net] || $arrival < [dict get $leaf_low $net]} {
            dict set leaf_low $net $arrival
        }
        if {![dict exists $leaf_high $net] || $arrival > [dict get $leaf_high $net]} {
            dict set leaf_high $net $arrival
        }
    }
    set late 0
    set early 0
    set above 0
    dict for {net high} $leaf_high {
        set low [dict get $leaf_low $net]
        if {$high > $mean + $window_limit} {
            set input [leaf_input_arrival $net]
            if {[llength [leaf_sinks $net]] > 1 && $input ne "" && $input + $leaf_delay_ps > $mean + $window_limit} {
                utl::info FLW 919 [format "eco: clock leaf %s kept, a register %+.1f ps from the mean and its buffer's input %+.1f ps" \
                                       [$net getName] [expr {$high - $mean}] [expr {$input - $mean}]]
                lappend held_leaves [list $net [expr {$high - $mean}]]
                incr above
                continue
            }
            lappend late_leaves [list $net [expr {$high - $mean}]]
            incr late
        } elseif {$low < $mean - $window_limit && $high + $leaf_delay_ps < $mean + $window_limit} {
            lappend early_leaves [list $net [expr {$low - $mean}]]
            incr early
        }
    }
    utl::info FLW 943 [format "eco: %s mean %.1f ps at the slow corner, %d leaves late and %d early beyond %.0f ps" \
                           $clock $mean $late $early $window_limit]
    utl::info FLW 920 [format "eco: %s has %d late leaves whose buffer's input is late as well, kept" $clock $above]
}

# BRANCH BUFFERS
# A late leaf whose buffer's input slews slowly is late because of its
# parent net, not its own wire. On run reduced-19 the tree builder had left
# the branch buffers clkbuf_4_4 and clkbuf_4_5 of the ungated registers at
# x = 63 and 72 um, by their own parent, while all their leaf buffers stood
# at the west edge, x = 9 to 20 um: their nets ran 154 and 209 um to eight
# leaf buffers each, whose inputs slewed at up to 162 and 273 ps at the slow
# corner, and their registers were 47 and up to 91 ps after the mean. The
# split of such leaves added loads to the far end of that net. Such a
# branch buffer is moved to the centre of its loads, so that its parent
# net, with one load there, crosses the distance; the leaves stay as they
# are. The branch's registers are timed on estimated clock nets until the
# route and keep the wider hold margin of moved gates below.
set branch_slew_limit 100.0
set branch_distance_limit 25.0
set branch_parents [dict create]
foreach entry [concat $late_leaves $held_leaves] {
    lassign $entry net offset
    set leaf_buffer [[$net getFirstOutput] getInst]
    foreach iterm [$leaf_buffer getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set slew [leaf_pin_slew $iterm]
        set parent [$iterm getNet]
        set parent_driver [$parent getFirstOutput]
        if {$slew > $branch_slew_limit && $parent_driver ne "NULL" && [leaf_is_repeater [$parent_driver getInst]]} {
            dict lappend branch_parents $parent [list $net $slew]
        }
    }
}
set branch_moves {}
set moved_parents [dict create]
dict for {parent leaves} $branch_parents {
    set branch_buffer [[$parent getFirstOutput] getInst]
    set x_sum 0.0
    set y_sum 0.0
    set count 0
    set dummies {}
    foreach iterm [$parent getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set output [$inst getFirstOutput]
        if {[leaf_is_repeater $inst] && ($output eq "NULL" || [$output getNet] eq "NULL")} {
            lappend dummies $inst
            continue
        }
        lassign [leaf_inst_centre $inst] x y
        set x_sum [expr {$x_sum + $x}]
        set y_sum [expr {$y_sum + $y}]
        incr count
    }
    if {!$count} {
        continue
    }
    set x [expr {round($x_sum / $count)}]
    set y [expr {round($y_sum / $count)}]
    lassign [leaf_inst_centre $branch_buffer] buffer_x buffer_y
    set distance [expr {(abs($x - $buffer_x) + abs($y - $buffer_y)) / double($dbu)}]
    set worst [tcl::mathfunc::max {*}[lmap leaf $leaves {lindex $leaf 1}]]
    if {$distance <= $branch_distance_limit} {
        utl::info FLW 927 [format "eco: branch buffer %s kept, %d late leaves slew to %.1f ps, its loads' centre %.1f um away" \
                               [$branch_buffer getName] [llength $leaves] $worst $distance]
        continue
    }
    lappend branch_moves [list $branch_buffer $x $y $dummies]
    dict set moved_parents $parent 1
    utl::info FLW 928 [format "eco: branch buffer %s to be moved %.1f um to the centre of its %d loads, %d late leaves slew to %.1f ps" \
                           [$branch_buffer getName] $distance $count [llength $leaves] $worst]
}

set split_leaves $slow_leaves
foreach entry $late_leaves {
    lassign $entry net offset
    set parent [leaf_parent_net $net]
    if {$parent ne "" && [dict exists $moved_parents $parent]} {
        utl::info FLW 929 [format "eco: clock leaf %s has a register %+.1f ps from the mean, left to its moved branch" [$net getName] $offset]
        continue
    }
    utl::info FLW 945 [format "eco: clock leaf %s has a register %+.1f ps from the mean" [$net getName] $offset]
    if {[lsearch -exact -index 0 $split_leaves $net] < 0} {
        lappend split_leaves $entry
    }
}

# An input that already meets every limit is kept as it is. The repair's
# margins would otherwise resize cells on paths that pass, and the whole
# core would be routed again for nothing.
set input_clean [expr {[llength $split_leaves] == 0 && [llength $early_leaves] == 0 && [llength $branch_moves] == 0
                       && [sta::max_slew_violation_count] == 0
                       && [sta::max_capacitance_violation_count] == 0
                       && [sta::max_fanout_violation_count] == 0}]
foreach corner $::env(CORNERS) {
    foreach check {max min} {
        if {[sta::worst_slack_scene $corner $check] < 0} {
            set input_clean 0
        }
    }
}
if {$input_clean} {
    write_db $::env(RESULTS_DIR)/6_1_fill.odb
    utl::info FLW 964 "eco: the input meets every limit, so it is kept as it is"
    exit
}

# REPAIR
remove_fillers

# Pins and places before repair, to count what the repair changed
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
                          {*}[$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

set old_pins [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set old_pins [$net getName] [net_pins $net]
    }
}
set old_cells [dict create]
foreach inst [$block getInsts] {
    dict set old_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# The extracted parasitics stay on every net that the repair leaves alone.
# Nets that it changes are estimated from Steiner trees, because the global
# routes rebuilt from the stored guides miss pins on some nets (RSZ-0074 on
# the database of run base-07).
if {![grt::have_routes]} {
    error "eco: $::env(ECO_INPUT_ODB) holds no route guides"
}
source $::env(FASTROUTE_TCL)
global_route -start_incremental -allow_congestion
est::set_parasitics_src placement
utl::info FLW 961 [format "eco: worst setup %.1f ps, hold %.1f ps once the estimate is set for changed nets" \
                       [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Leaf split
# A late leaf with one register cannot be split. Its buffer is removed and
# the register joins the parent net, one stage earlier. On base-15 a skid
# register that the placer put 93 um from its gate's branch hung on such a
# leaf, +99.7 ps from the mean on the extraction.

set leaf_buffers 0
set bypassed 0
set leaf_nets {}
foreach entry $split_leaves {
    set net [lindex $entry 0]
    set name [$net getName]
    set sinks [leaf_sinks $net]
    set leaf_buffer [[$net getFirstOutput] getInst]
    if {[lsearch -exact -index 0 $late_leaves $net] >= 0 && [llength $sinks] == 1
        && [[[lindex $sinks 0] getInst] findITerm CLK] ne "NULL"} {
        set parent ""
        foreach iterm [$leaf_buffer getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set parent [$iterm getNet]
            }
        }
        if {$parent ne ""} {
            set sink [lindex $sinks 0]
            $sink disconnect
            $sink connect $parent
            odb::dbInst_destroy $leaf_buffer
            odb::dbNet_destroy $net
            lappend leaf_nets $parent
            utl::info FLW 917 "eco: clock leaf $name removed, [[$sink getInst] getName] joins [$parent getName]"
            incr bypassed
            continue
        }
    }
    foreach iterm [[[$net getFirstOutput] getInst] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend leaf_nets [$iterm getNet]
        }
    }
    set count [leaf_split $block $net $leaf_span_limit $dbu]
    utl::info FLW 959 [format "eco: clock leaf %s split with %d buffers" $name $count]
    incr leaf_buffers $count
    lappend leaf_nets $net
    for {set suffix 0} {[$block findNet ${name}_split$suffix] ne "NULL"} {incr suffix} {
        lappend leaf_nets [$block findNet ${name}_split$suffix]
    }
}

# Gate taps
# A buffer left with no load by the move is removed with its net.
set removed_buffers 0
foreach tap $gate_taps {
    lassign $tap gate buffer_input
    set clock_iterm [$gate findITerm CLK]
    set old_net [$clock_iterm getNet]
    set new_net [$buffer_input getNet]
    $clock_iterm disconnect
    $clock_iterm connect $new_net
    lappend leaf_nets $new_net
    set loads 0
    foreach iterm [$old_net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$loads} {
        lappend leaf_nets $old_net
    } else {
        set buffer [[$old_net getFirstOutput] getInst]
        set leaf_nets [lsearch -all -inline -exact -not $leaf_nets $old_net]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $old_net
        incr removed_buffers
    }
}
utl::info FLW 916 "eco: [llength $gate_taps] clock gates taken one level up, $removed_buffers buffers left without load removed"

# Branch moves
# Dummy loads that the tree builder put by the branch buffer go with it.
set branch_registers [dict create]
foreach move $branch_moves {
    lassign $move branch_buffer x y dummies
    set master [$branch_buffer getMaster]
    foreach inst [list $branch_buffer {*}$dummies] {
        $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
        $inst setPlacementStatus PLACED
    }
    set output_net [[$branch_buffer getFirstOutput] getNet]
    lappend leaf_nets $output_net
    foreach iterm [$branch_buffer getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend leaf_nets [$iterm getNet]
        }
    }
    foreach register [subtree_registers $output_net] {
        dict set branch_registers [$register getName] 1
    }
    utl::info FLW 930 [format "eco: branch buffer %s moved to %.1f, %.1f um with %d dummy loads" [$branch_buffer getName] \
                           [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [llength $dummies]]
}

# Early leaves
foreach entry $early_leaves {
    lassign $entry net offset
    set leaf_buffer [[$net getFirstOutput] getInst]
    set input ""
    foreach iterm [$leaf_buffer getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            set input $iterm
        }
    }
    if {$input eq ""} {
        continue
    }
    set parent [$input getNet]
    set suffix 0
    while {[$block findInst "[$leaf_buffer getName]_delay$suffix"] ne "NULL"
           || [$block findNet "[$net getName]_delay$suffix"] ne "NULL"} {
        incr suffix
    }
    set master [$leaf_buffer getMaster]
    set delay [odb::dbInst_create $block $master "[$leaf_buffer getName]_delay$suffix"]
    set delay_net [odb::dbNet_create $block "[$net getName]_delay$suffix"]
    $delay_net setSigType CLOCK
    set input_name [[$input getMTerm] getName]
    set output_name [[[$leaf_buffer getFirstOutput] getMTerm] getName]
    $input disconnect
    [$delay findITerm $input_name] connect $parent
    [$delay findITerm $output_name] connect $delay_net
    $input connect $delay_net
    $delay setLocation {*}[$leaf_buffer getLocation]
    $delay setPlacementStatus PLACED
    utl::info FLW 944 [format "eco: clock leaf %s at %.1f ps from the mean delayed by %s" [$net getName] $offset [$delay getName]]
    incr leaf_buffers
    lappend leaf_nets $parent $delay_net
}
set leaf_nets [lsort -unique $leaf_nets]
utl::info FLW 960 "eco: $leaf_buffers clock leaf buffers added, $bypassed removed"

# Drivers of nets that are still over the slew limit get the next stronger
# cell of the same function. repair_design sizes and buffers on its own wire
# estimate, which reads these routed nets as fast enough: on run base-11 it
# left read-port register outputs at 328 ps into 38.5 fF of routed wire.
proc upsize_slew_drivers {report} {
    report_check_types -max_slew -violators > $report
    set drivers [dict create]
    set fh [open $report]
    while {[gets $fh line] >= 0} {
        if {![string match "*VIOLATED*" $line]} {
            continue
        }
        set pin [get_pins -quiet [lindex $line 0]]
        if {$pin eq ""} {
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            continue
        }
        foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
            dict set drivers [get_cells -of_objects $driver] 1
        }
    }
    close $fh
    set db [ord::get_db]
    set count 0
    foreach cell [dict keys $drivers] {
        set inst [sta::sta_to_db_inst $cell]
        set master [[$inst getMaster] getName]
        if {![regexp {^(.*x)([0-9]+)(_ASAP7_.*)$} $master -> stem drive tail]} {
            continue
        }
        for {set next [expr {$drive + 1}]} {$next <= 6} {incr next} {
            set candidate "$stem$next$tail"
            if {[$db findMaster $candidate] eq "NULL"} {
                continue
            }
            set barred 0
            foreach pattern $::env(DONT_USE_CELLS) {
                if {[string match $pattern $candidate]} {
                    set barred 1
                }
            }
            if {!$barred} {
                replace_cell $cell $candidate
                incr count
                break
            }
        }
    }
    return $count
}

# Slew is repaired again after the hold buffers, which load some of the
# nets that the first call mended (17 pins up to 334 ps on run base-10).
# The margin of 5% is kept for the routes of the changed nets, and for
# capacitance as well, since every net is routed again: reduced-13 ended
# with one net at 23.52 fF against its driver's 23.04 fF.
repair_design -slew_margin 5 -cap_margin 5 -verbose

# The split edits the database directly, so the timer keeps the extracted
# parasitics of each split leaf and its parent net, and repair does not
# estimate them again. They are estimated here, once the repair has set up
# its estimator. On run base-12 the parent of a split read-port leaf kept
# its routed detour (24.6 fF where the estimate gives 12.5 fF), the repair
# saw that launch clock 21 ps late, and a scan link missed hold by 10.5 ps
# once the net was routed again.
foreach net $leaf_nets {
    set driver [$net getFirstOutput]
    set pin [sta::find_pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    est::estimate_parasitic_net [get_nets -of_objects $pin]
}
sta::delays_invalid
utl::info FLW 966 [format "eco: %d clock nets of split leaves estimated again, worst setup %.1f ps, hold %.1f ps" \
                       [llength $leaf_nets] [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
report_window estimated

# The budgets' reference register was chosen on the input's tree, and the
# taps and splits move the mean that it stands for. On base-17, which read
# the SDC once, sign-off found a west input 6.7 ps short of hold that the
# repair had met. The SDC is read again on the changed tree.
source $::env(PROJECT_SDC)
utl::info FLW 918 [format "eco: SDC read again, worst setup %.1f ps, hold %.1f ps" \
                       [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
set ::env(HOLD_SLACK_MARGIN) $hold_margin
source $::env(FLOW_DIR)/hold_repair.tcl
repair_design -slew_margin 5 -cap_margin 5 -verbose
# Every net is routed again after this stage, so the upsizing and the
# residue step below work to 304 ps, 5% under the Liberty's 320 ps. On
# reduced-14 eleven pins that the stage had left under the limit ended at up
# to 326.8 ps after the route. The limit is put back after each step.
set eco_slew_target 304
set liberty_slew_limit 320
set_max_transition $eco_slew_target [current_design]
set upsized 0
for {set round 1} {$round <= 3} {incr round} {
    set count [upsize_slew_drivers $::env(REPORTS_DIR)/6_eco_slew_round$round.rpt]
    incr upsized $count
    if {!$count} {
        break
    }
}
set_max_transition $liberty_slew_limit [current_design]
utl::info FLW 965 "eco: $upsized slew drivers upsized"
source $::env(FLOW_DIR)/hold_repair.tcl

# Hold residue
# repair_timing -hold takes back an insertion that raises its driver's slew
# by a fifth or lowers a failing worst setup slack, then counts no progress
# and stops, so a few scan links stay short (base-15 at global route: -24.0
# ps on one, reduced-12: -21.4 ps on seven). Each endpoint still below the
# margin gets HB4xp67 cells in front of its own pin, up to four, while its
# setup slack at SS covers them.
proc hold_residue {margin_ps {registers {}}} {
    set cell [lindex [get_lib_cells */HB4xp67_ASAP7_75t_L] 0]
    set names {}
    foreach path_end [find_timing_paths -path_delay min -slack_max $margin_ps -group_path_count 10000 -endpoint_path_count 1] {
        set pin [$path_end pin]
        if {[dict size $registers]} {
            set register [get_cells -quiet -of_objects $pin]
            if {$register eq "" || ![dict exists $registers [[sta::sta_to_db_inst $register] getName]]} {
                continue
            }
        }
        lappend names [get_full_name $pin]
    }
    set names [lsort -unique $names]
    set inserted 0
    set short 0
    foreach name $names {
        set pin [get_pins $name]
        set before [get_property $pin slack_min]
        set count 0
        while {[get_property $pin slack_min] < $margin_ps && $count < 4 && [get_property $pin slack_max] >= 100} {
            incr count
            set buffer_name "hold_residue_[incr ::hold_residue_index]"
            insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name $buffer_name -net_name ${buffer_name}_net
        }
        set after [get_property $pin slack_min]
        if {$after < $margin_ps} {
            incr short
        }
        incr inserted $count
        utl::info FLW 904 [format "eco: hold residue at %s, %.1f -> %.1f ps with %d delay cells" $name $before $after $count]
    }
    utl::info FLW 905 "eco: hold residue at [llength $names] endpoints, $inserted delay cells, $short still below the margin"
}
set ::hold_residue_index 0
hold_residue $hold_margin

# The registers under a moved gate are timed on estimated clock nets until
# the route. On base-17 a scan link between two moved read-port groups lost
# 11.8 ps of hold from the estimate to sign-off, so their endpoints keep a
# wider margin.
set moved_clock_hold_margin 12.0
set moved_registers [dict merge $tapped_registers $branch_registers]
if {[dict size $moved_registers]} {
    hold_residue $moved_clock_hold_margin $moved_registers
}

# Slew residue
# A net whose loads are still over the slew limit after the upsizing is
# slow in its wire, not its driver. On base-16 the worst was a read-port
# select buffer in one pair channel with 30 loads in the next: the router
# took it round the macros (36.7 fF of wire for 65 um between its pins) and
# the far loads saw 490 ps. The loads over the limit get a buffer of their
# own at their centre, so that only that buffer's input crosses.
proc slew_residue {report} {
    set cell [lindex [get_lib_cells */BUFx4_ASAP7_75t_L] 0]
    report_check_types -max_slew -violators > $report
    set loads [dict create]
    set net_objects [dict create]
    set fh [open $report]
    while {[gets $fh line] >= 0} {
        if {![string match "*VIOLATED*" $line]} {
            continue
        }
        set pin [get_pins -quiet [lindex $line 0]]
        if {$pin eq "" || [get_property $pin direction] ne "input"} {
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq "" || [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
            continue
        }
        dict lappend loads [get_full_name $net] $pin
        dict set net_objects [get_full_name $net] $net
    }
    close $fh
    set inserted 0
    dict for {net pins} $loads {
        set x 0.0
        set y 0.0
        foreach pin $pins {
            set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
            lassign [$inst getLocation] inst_x inst_y
            set x [expr {$x + $inst_x}]
            set y [expr {$y + $inst_y}]
        }
        set count [llength $pins]
        set x [expr {$x / $count}]
        set y [expr {$y / $count}]

        # A single load is met halfway, which halves the wire that each
        # cell drives.
        if {$count == 1} {
            set driver [[sta::sta_to_db_net [dict get $net_objects $net]] getFirstOutput]
            if {$driver ne "NULL"} {
                lassign [[$driver getInst] getLocation] driver_x driver_y
                set x [expr {($x + $driver_x) / 2.0}]
                set y [expr {($y + $driver_y) / 2.0}]
            }
        }
        set location [list [ord::dbu_to_microns [expr {round($x)}]] [ord::dbu_to_microns [expr {round($y)}]]]
        set buffer_name "slew_residue_[incr ::slew_residue_index]"
        insert_buffer -buffer_cell $cell -load_pins $pins -location $location -buffer_name $buffer_name -net_name ${buffer_name}_net
        utl::info FLW 906 [format "eco: slew residue on %s, %d loads behind %s at %.1f, %.1f" $net $count $buffer_name {*}$location]
        incr inserted
    }
    utl::info FLW 907 "eco: slew residue on $inserted nets"
}
set ::slew_residue_index 0
set_max_transition $eco_slew_target [current_design]
slew_residue $::env(REPORTS_DIR)/6_eco_slew_residue.rpt
set_max_transition $liberty_slew_limit [current_design]
report_figures repaired
report_window repaired

# LEGALIZATION
# Cells that the repair neither added, resized nor moved are locked, so
# that only the new and resized cells are placed and the rest stay where
# the extraction saw them. The padding goes on the moving cells alone,
# because an input placed without it (run base-07) fails the padding check
# on thousands of cells that are not moved.
set locked {}
set moving 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} {
        continue
    }
    if {[dict exists $old_cells $name]
        && [dict get $old_cells $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    } else {
        dpl::set_padding_inst $inst $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
        incr moving
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# WIRES TO REROUTE
set changed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
        continue
    }
    if {![dict exists $old_pins $name] || [dict get $old_pins $name] ne [net_pins $net]} {
        incr changed
    }
}
utl::info FLW 952 "eco: $moving cells placed, [llength $locked] kept in place, $changed nets changed"

# ROUTING
# Every signal wire is removed and the router starts again from the guides,
# which the incremental global route updates for the changed nets. Routing
# only the changed nets took as long a pass as a whole route does, and on
# run base-10e it stopped in its third pass, after 95 minutes, on two scan
# pins of flops that the repair had not touched (DRT-1231, no access point).
set router_markers 0
if {$moving || $changed} {
    end_incremental_route $::env(REPORTS_DIR)/congestion_eco.rpt
    set removed 0
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr removed
        }
    }
    utl::info FLW 953 "eco: wires removed from $removed nets"
    set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt \
                        -output_maze $::env(RESULTS_DIR)/maze.log \
                        -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
                        -drc_report_iter_step 5 \
                        -verbose 1]
    detailed_route {*}$route_args

    # Antennas, as in the route step
    set antenna_rounds 0
    while {[check_antennas] && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
        repair_antennas
        detailed_route {*}$route_args
        incr antenna_rounds
    }
    utl::info FLW 963 "eco: $antenna_rounds antenna repair rounds"
    set router_markers [drt::detailed_route_num_drvs]
} else {
    utl::info FLW 962 "eco: nothing to repair, the wires are kept"
}

filler_placement $::env(FILL_CELLS)
check_placement
source $::env(FLOW_DIR)/global_connect.tcl

# A database with markers left is kept under another name, so that the
# report and GDS steps cannot start from it.
if {$router_markers} {
    write_db $::env(RESULTS_DIR)/6_1_fill-failed.odb
} else {
    write_db $::env(RESULTS_DIR)/6_1_fill.odb
}

# The routed result is extracted and timed by the report step, in a
# session of its own.
utl::info FLW 954 "eco after: $router_markers router markers"
if {$router_markers} {
    utl::error FLW 955 "eco: the router left $router_markers markers, see $::env(REPORTS_DIR)/6_eco_drc.rpt"
}
