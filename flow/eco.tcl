foreach name {ECO_INPUT_ODB PROJECT_SDC CORNERS RCX_RULES FILL_CELLS DONT_USE_CELLS RESULTS_DIR REPORTS_DIR
              CELL_PAD_IN_SITES_DETAIL_PLACEMENT FASTROUTE_TCL MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER
              DETAILED_ROUTE_END_ITERATION} {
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

# ROUTER REPORT
# A report of the router names the nets of every marker that it left, in
# lines "violation type: ...", "srcs: net:... inst:..." and "bbox = ... on
# Layer ...". It is read first, so that a bad report fails before the run.
set marked_nets {}
if {[info exists ::env(ECO_DRC_REPORT)] && $::env(ECO_DRC_REPORT) ne ""} {
    set report [open $::env(ECO_DRC_REPORT)]
    set markers 0
    set marked [dict create]
    set number 0
    while {[gets $report line] >= 0} {
        incr number
        if {[regexp {^violation type:} $line]} {
            incr markers
        } elseif {[regexp {^\s+srcs:(.*)$} $line -> sources]} {
            foreach source [regexp -all -inline {\S+} $sources] {
                if {[string match net:* $source]} {
                    dict set marked [string range $source 4 end] 1
                }
            }
        } elseif {![regexp {^\s+(bbox|comment)\s*[=:]} $line] && [string trim $line] ne ""} {
            close $report
            error "eco: $::env(ECO_DRC_REPORT) line $number not understood: $line"
        }
    }
    close $report
    if {!$markers} {
        error "eco: $::env(ECO_DRC_REPORT) holds no markers"
    }
    set marked_nets [dict keys $marked]
    utl::info FLW 956 "eco: $markers markers in [file tail $::env(ECO_DRC_REPORT)] name [llength $marked_nets] nets"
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

# PARASITICS
# Each corner takes the one extraction, as in the hand-off views. The
# extracted network is dropped from the database once the timer has it, so
# that the written database carries none.
define_process_corner -ext_model_index 0 X

proc read_extraction {spef} {
    set block [ord::get_db_block]
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    $block destroyParasitics [$block getNets]
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
}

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

# The port budgets count from the mean register arrival, so the SDC is read
# with the extracted clock tree in place.
# With ECO_REPAIR at 0 the stage only renames, and the database is written
# before extraction. Extraction rewrites the wires of the database it runs
# on: written after it, base-10's database kept a twentieth of its M2 path
# segments in DEF and failed sign-off's routing check with thousands of
# spacing markers.
if {[info exists ::env(ECO_REPAIR)] && $::env(ECO_REPAIR) == 0} {
    write_db $::env(RESULTS_DIR)/6_1_fill.odb
    utl::info FLW 958 "eco: no repair, $renamed nets renamed"
    exit
}

read_extraction $::env(RESULTS_DIR)/6_eco_before.spef
set ::clock_tree_built 1
source $::env(PROJECT_SDC)
report_figures before

# REPAIR
remove_fillers

# Pins and places before repair, to find the nets whose wires must go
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
global_route -start_incremental
est::set_parasitics_src placement
repair_design -verbose
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
source $::env(FLOW_DIR)/hold_repair.tcl

# LEGALIZATION
# Cells that the repair neither added, resized nor moved are locked, so
# that only the new and resized cells are placed and the rest of the
# routing stays valid. The padding goes on the moving cells alone, because
# an input placed without it (run base-07) fails the padding check on
# thousands of cells that are not moved.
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
        odb::dbWire_destroy [$net getWire]
        incr changed
    }
}
utl::info FLW 952 "eco: $moving cells placed, [llength $locked] kept in place, wires removed from $changed nets"

if {[llength $marked_nets]} {
    set cleared 0
    set missing 0
    foreach name $marked_nets {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            incr missing
        } elseif {![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr cleared
        }
    }
    utl::info FLW 953 "eco: wires removed from $cleared nets of the router report, $missing of its nets no longer exist"
}

# ROUTING
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# The router takes the kept wires as routed and, in its first three passes,
# routes only the open nets, but each pass still visits the whole core.
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/maze.log \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
    -drc_report_iter_step 5 \
    -verbose 1
set router_markers [drt::detailed_route_num_drvs]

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

# AFTER
read_extraction $::env(RESULTS_DIR)/6_eco_after.spef
report_figures after
utl::info FLW 954 "eco after: $router_markers router markers"
if {$router_markers} {
    utl::error FLW 955 "eco: the router left $router_markers markers, see $::env(REPORTS_DIR)/6_eco_drc.rpt"
}
