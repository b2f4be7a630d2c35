foreach name {HOLD_INPUT_ODB HOLD_INPUT_SPEF HOLD_MARGIN_PS HOLD_KEPT_FILE HOLD_PLACED_ODB PROJECT_SDC CORNERS DONT_USE_CELLS
              RESULTS_DIR REPORTS_DIR CELL_PAD_IN_SITES_DETAIL_PLACEMENT FASTROUTE_TCL CTS_BUF_LIST} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "routed_hold: $name is not set"
    }
}
foreach file [list $::env(HOLD_INPUT_ODB) $::env(HOLD_INPUT_SPEF)] {
    if {![file readable $file]} {
        error "routed_hold: cannot read $file"
    }
}
set hold_margin $::env(HOLD_MARGIN_PS)

# DESIGN
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HOLD_INPUT_ODB)
set block [ord::get_db_block]
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(HOLD_INPUT_SPEF)
}
set ::clock_tree_built 1
source $::env(PROJECT_SDC)

proc report_hold {stage} {
    foreach corner $::env(CORNERS) {
        utl::info FLW 982 [format "routed hold %s %s: setup %.1f ps, hold %.1f ps (TNS %.1f ps)" $stage $corner \
                               [sta::time_sta_ui [sta::worst_slack_scene $corner max]] \
                               [sta::time_sta_ui [sta::worst_slack_scene $corner min]] \
                               [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $corner min]]]
    }
}
report_hold extracted

# ROUTES
# The incremental global route is opened before the first edit, so that
# its guides follow every change.
set old_cells [dict create]
foreach inst [$block getInsts] {
    dict set old_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
remove_fillers
if {![grt::have_routes]} {
    error "routed_hold: $::env(HOLD_INPUT_ODB) holds no route guides"
}
source $::env(FASTROUTE_TCL)
global_route -start_incremental -allow_congestion
set changed_nets [dict create]

# PORT REGISTERS
# Sign-off holds every register on a port path within 50 ps of its clock's
# mean arrival at each corner. On reduced-20 engine 0's operand valid
# register missed by 4.7 ps at SS. It hangs on the far leaf of a branch
# that the ECO stage had moved to the centre of its loads, whose nets were
# timed on estimates until the route. A port register more than
# 45 ps from its clock's mean at SS gets the next stronger clock buffer on
# its leaf, or on the branch above, if it is late, and the next weaker one
# if it is early, as long as that brings the worst port register nearer
# the mean and costs no setup below 5 ps. A buffer swapped for another
# size keeps its nets, so the timer still reads them as extracted, and
# only the routes at its pins change.
source $::env(FLOW_DIR)/clock_leaf.tcl
set port_limit_ps 45.0
set port_setup_floor_ps 5.0

set outside_inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni {core_clk fabric_clk scan_en test_mode}} {
        lappend outside_inputs $port
    }
}
# The set is taken in functional mode, as sign-off's. With test_mode free
# the reset pins reach every register through the synchronizers' bypass.
set test_ports [get_ports {test_mode scan_en}]
set_case_analysis 0 $test_ports
set port_registers [dict create]
foreach cell [concat [get_fanin -to [all_outputs] -startpoints_only -only_cells -flat] \
                  [get_fanout -from $outside_inputs -endpoints_only -only_cells -flat]] {
    # Input ports are startpoints too, and have no instance
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL"} {
        continue
    }
    set master [$inst getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} {
        continue
    }
    set clock_iterm [$inst findITerm CLK]
    if {$clock_iterm ne "NULL" && [$clock_iterm getNet] ne "NULL"} {
        dict set port_registers [$inst getName] $clock_iterm
    }
}
unset_case_analysis $test_ports

proc clock_means {} {
    set sums [dict create]
    foreach clock {core_clk fabric_clk} {
        set sum 0.0
        set count 0
        foreach pin [all_registers -clock $clock -clock_pins] {
            set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
            set master [$inst getMaster]
            if {[$master isBlock] || [string match ICG* [$master getName]]} {
                continue
            }
            set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
            incr count
        }
        dict set sums $clock [expr {$count ? $sum / $count : 0.0}]
    }
    return $sums
}

# Offset of each port register from its clock's mean
proc port_offsets {port_registers} {
    set means [clock_means]
    set offsets [dict create]
    dict for {name iterm} $port_registers {
        set pin [get_pins "$name/CLK"]
        set clock [lindex [lsort [lmap clock [get_property $pin clocks] {get_name $clock}]] 0]
        if {[dict exists $means $clock]} {
            dict set offsets $name [expr {[get_property $pin arrival_max_rise] - [dict get $means $clock]}]
        }
    }
    return $offsets
}

# Worst offset, its register and the count beyond the limit
proc port_worst {offsets limit} {
    set worst 0.0
    set name ""
    set over 0
    dict for {register offset} $offsets {
        if {abs($offset) > $worst} {
            set worst [expr {abs($offset)}]
            set name $register
        }
        if {abs($offset) > $limit} {
            incr over
        }
    }
    return [list $worst $name $over]
}

set buffer_sizes $::env(CTS_BUF_LIST)
set resized 0
set offsets [port_offsets $port_registers]
lassign [port_worst $offsets $port_limit_ps] worst_before name over_before
utl::info FLW 993 [format "routed hold: %d port registers, worst %.1f ps from the mean at SS (%s), %d beyond %.0f ps" \
                       [dict size $offsets] $worst_before $name $over_before $port_limit_ps]
set given_up [dict create]
for {set round 1} {$round <= 20} {incr round} {
    set name ""
    set size 0.0
    dict for {register offset} $offsets {
        if {abs($offset) > $port_limit_ps && abs($offset) > $size && ![dict exists $given_up $register]} {
            set name $register
            set size [expr {abs($offset)}]
        }
    }
    if {$name eq ""} {
        break
    }
    set offset [dict get $offsets $name]
    set step [expr {$offset > 0 ? 1 : -1}]
    lassign [port_worst $offsets $port_limit_ps] worst_before - over_before
    set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]

    # Leaf buffer, then the buffer above it
    set candidates {}
    set net [[dict get $port_registers $name] getNet]
    for {set level 0} {$level < 2 && $net ne "NULL"} {incr level} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![leaf_is_repeater [$driver getInst]]} {
            break
        }
        set buffer [$driver getInst]
        lappend candidates $buffer
        set net "NULL"
        foreach iterm [$buffer getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set net [$iterm getNet]
            }
        }
    }
    set accepted ""
    foreach buffer $candidates {
        set old_master [$buffer getMaster]
        set index [lsearch -exact $buffer_sizes [$old_master getName]]
        set next [expr {$index + $step}]
        if {$index < 0 || $next < 0 || $next >= [llength $buffer_sizes]} {
            continue
        }
        $buffer swapMaster [[ord::get_db] findMaster [lindex $buffer_sizes $next]]
        set trial [port_offsets $port_registers]
        lassign [port_worst $trial $port_limit_ps] worst_after - over_after
        set setup_after [sta::time_sta_ui [sta::worst_slack_cmd max]]
        if {abs([dict get $trial $name]) < abs($offset) && $worst_after <= $worst_before && $over_after <= $over_before
            && $setup_after >= min($setup_before, $port_setup_floor_ps)} {
            set accepted $buffer
            set offsets $trial
            utl::info FLW 994 [format "routed hold: %s %s -> %s for %s, %+.1f -> %+.1f ps, worst port register %.1f -> %.1f ps, setup %.1f ps" \
                                   [$buffer getName] [$old_master getName] [lindex $buffer_sizes $next] $name $offset \
                                   [dict get $trial $name] $worst_before $worst_after $setup_after]
            foreach iterm [$buffer getITerms] {
                if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
                    dict set changed_nets [[$iterm getNet] getName] 1
                }
            }
            incr resized
            break
        }
        $buffer swapMaster $old_master
    }
    if {$accepted eq ""} {
        utl::warn FLW 995 [format "routed hold: no buffer size brings %s at %+.1f ps nearer the mean" $name $offset]
        dict set given_up $name 1
    }
}
lassign [port_worst $offsets $port_limit_ps] worst name over
utl::info FLW 996 [format "routed hold: %d clock buffers resized, worst port register %.1f ps from the mean at SS (%s), %d beyond %.0f ps" \
                       $resized $worst $name $over $port_limit_ps]

# ENDPOINTS
# Every register and macro input below the margin at any corner, on the
# routed database's own extraction. Ports are left to the budgets.
set endpoints {}
foreach path_end [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 100000 -endpoint_path_count 1] {
    set pin [$path_end pin]
    if {[$pin is_top_level_port]} {
        utl::warn FLW 983 [format "routed hold: port %s at %.1f ps is not repaired here" \
                               [get_full_name $pin] [sta::time_sta_ui [$path_end slack]]]
        continue
    }
    lappend endpoints [get_full_name $pin]
}
set endpoints [lsort -unique $endpoints]
utl::info FLW 984 "routed hold: [llength $endpoints] endpoints below $hold_margin ps"
if {![llength $endpoints] && !$resized} {
    utl::info FLW 985 "routed hold: the input meets the margins, so it is kept as it is"
    close [open $::env(HOLD_KEPT_FILE) w]
    exit
}

# DELAY CELLS
# Delay cells go straight in front of each endpoint, up to four, while its
# setup slack at the slow corner covers them. Only the new nets and the
# driver nets of the endpoints are estimated; every other net keeps its
# extraction, which is what sign-off reads.
est::set_parasitics_src placement

set delay_cell [lindex [get_lib_cells */HB4xp67_ASAP7_75t_L] 0]
unset_dont_use $delay_cell
set setup_floor_ps 100.0
set inserted 0
set short 0
set index 0
foreach name $endpoints {
    set pin [get_pins $name]
    set before [get_property $pin slack_min]
    set count 0
    set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
    set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                      [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    while {[get_property $pin slack_min] < $hold_margin && $count < 4 && [get_property $pin slack_max] >= $setup_floor_ps} {
        dict set changed_nets [[sta::sta_to_db_net [get_nets -of_objects $pin]] getName] 1
        set cell_name "routed_hold_[incr index]"
        set cell [insert_buffer -buffer_cell $delay_cell -load_pins $pin -location $location \
                      -buffer_name $cell_name -net_name ${cell_name}_net]
        dict set changed_nets [[[[sta::sta_to_db_inst $cell] getFirstOutput] getNet] getName] 1
        incr count
    }
    set after [get_property $pin slack_min]
    if {$after < $hold_margin} {
        incr short
    }
    incr inserted $count
    utl::info FLW 986 [format "routed hold: %s %.1f -> %.1f ps with %d delay cells" $name $before $after $count]
}
set_dont_use $delay_cell
utl::info FLW 987 "routed hold: $inserted delay cells at [llength $endpoints] endpoints, $short still below the margin"
report_hold estimated

# LEGALIZATION
# Only the new cells move.
set locked {}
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
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# ROUTING
# The endpoints' driver nets and the new nets are routed from the updated
# guides, in a session of its own (flow/routed_hold_route.tcl). The buffer
# insertion already takes the wire off the net that it cuts, and any wire
# left on those nets is removed here.
end_incremental_route $::env(REPORTS_DIR)/congestion_routed_hold.rpt
set removed 0
foreach name [dict keys $changed_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "routed_hold: net $name not found"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr removed
    }
}
utl::info FLW 988 "routed hold: [dict size $changed_nets] nets to route, wires removed from $removed of them"
write_db $::env(HOLD_PLACED_ODB)
