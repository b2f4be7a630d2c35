foreach name {ROUTE_INPUT_ODB ROUTE_UNROUTED_ODB FILL_CELLS RESULTS_DIR REPORTS_DIR
              DETAILED_ROUTE_END_ITERATION MAX_REPAIR_ANTENNAS_ITER_DRT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "routed_hold_route: $name is not set"
    }
}
if {![file readable $::env(ROUTE_INPUT_ODB)]} {
    error "routed_hold_route: cannot read $::env(ROUTE_INPUT_ODB)"
}

# DESIGN
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ROUTE_INPUT_ODB)
set block [ord::get_db_block]

set unrouted 0
set routed 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    if {[$net getWire] eq "NULL"} {
        incr unrouted
    } else {
        incr routed
    }
}
utl::info FLW 997 "routed hold route: $routed signal nets keep their wires, $unrouted are routed"

# ROUTING
set route_args [list -output_drc $::env(REPORTS_DIR)/6_routed_hold_drc.rpt \
                    -output_maze $::env(RESULTS_DIR)/maze.log \
                    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
                    -drc_report_iter_step 5 \
                    -verbose 1]

# A pin without an access point stops the router (DRT-1231), on nets that
# the pass did not touch as well (run base-10e). The wires of every signal
# net are then removed and the database is written for a new session, which
# routes it from the guides as the ECO stage does. A second route in the
# same session kept 452 markers through every pass (run reduced-21).
if {[catch {detailed_route {*}$route_args} message]} {
    if {!$routed} {
        error "routed_hold_route: the route of every net stopped ($message)"
    }
    set removed 0
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr removed
        }
    }
    write_db $::env(ROUTE_UNROUTED_ODB)
    utl::error FLW 991 "routed hold route: the incremental route stopped ($message); wires removed from $removed nets, every net is routed again in a new session"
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
