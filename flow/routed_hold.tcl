foreach name {HOLD_INPUT_ODB HOLD_INPUT_SPEF HOLD_MARGIN_PS HOLD_KEPT_FILE PROJECT_SDC CORNERS FILL_CELLS DONT_USE_CELLS
              RESULTS_DIR REPORTS_DIR CELL_PAD_IN_SITES_DETAIL_PLACEMENT FASTROUTE_TCL
              DETAILED_ROUTE_END_ITERATION MAX_REPAIR_ANTENNAS_ITER_DRT} {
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
if {![llength $endpoints]} {
    utl::info FLW 985 "routed hold: the input meets the margin, so it is kept as it is"
    close [open $::env(HOLD_KEPT_FILE) w]
    exit
}

# DELAY CELLS
# Delay cells go straight in front of each endpoint, up to four, while its
# setup slack at the slow corner covers them. Only the new nets and the
# driver nets of the endpoints are estimated; every other net keeps its
# extraction, which is what sign-off reads.
remove_fillers
if {![grt::have_routes]} {
    error "routed_hold: $::env(HOLD_INPUT_ODB) holds no route guides"
}
source $::env(FASTROUTE_TCL)
global_route -start_incremental -allow_congestion
est::set_parasitics_src placement

set old_cells [dict create]
foreach inst [$block getInsts] {
    dict set old_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

set delay_cell [lindex [get_lib_cells */HB4xp67_ASAP7_75t_L] 0]
unset_dont_use $delay_cell
set setup_floor_ps 100.0
set changed_nets [dict create]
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
# guides. The buffer insertion already takes the wire off the net that it
# cuts, and any wire left on those nets is removed here.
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
set route_args [list -output_drc $::env(REPORTS_DIR)/6_routed_hold_drc.rpt \
                    -output_maze $::env(RESULTS_DIR)/maze.log \
                    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
                    -drc_report_iter_step 5 \
                    -verbose 1]
# A pin without an access point stops the router (DRT-1231), on nets that
# the pass did not touch as well (run base-10e). The router then starts
# again from the guides with every signal wire removed, as the ECO stage
# routes.
if {[catch {detailed_route {*}$route_args} message]} {
    utl::warn FLW 991 "routed hold: the incremental route stopped ($message), every signal net is routed again"
    set removed 0
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr removed
        }
    }
    utl::info FLW 992 "routed hold: wires removed from $removed nets"
    detailed_route {*}$route_args
}

# Antennas, as in the route step
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas
    detailed_route {*}$route_args
    incr antenna_rounds
}
utl::info FLW 989 "routed hold: $antenna_rounds antenna repair rounds"
set router_markers [drt::detailed_route_num_drvs]

filler_placement $::env(FILL_CELLS)
check_placement
source $::env(FLOW_DIR)/global_connect.tcl

# A database with markers left is kept under another name, so that the
# report and GDS steps cannot start from it.
if {$router_markers} {
    write_db $::env(RESULTS_DIR)/6_1_fill-failed.odb
    utl::error FLW 990 "routed hold: the router left $router_markers markers, see $::env(REPORTS_DIR)/6_routed_hold_drc.rpt"
}
write_db $::env(RESULTS_DIR)/6_1_fill.odb
