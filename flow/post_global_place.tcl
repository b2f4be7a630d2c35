# SCAN CHAINS
# The reduced revision is built from the base's stitched netlist, so its
# chains are kept as they are and the base's chain list goes with them.
# The placement stage no longer sees the netlist's path, so the list is
# taken from the base's hand-off folder, where that netlist is written.
if {$::env(STRIP_REMOVED)} {
    set base_chains $::env(PROJECT_DIR)/build/base/out/lompoc_kc.scan_chains.txt
    if {![file readable $base_chains]} {
        utl::error FLW 941 "no readable chain list $base_chains beside the base's scan netlist"
    }
    file copy -force $base_chains $::env(RESULTS_DIR)/scan_chains.txt
    utl::info FLW 942 "scan chains of the base netlist kept, list from $base_chains"
} else {
    source $::env(FLOW_DIR)/scan_stitch.tcl
}

source $::env(FLOW_DIR)/port_buffers.tcl
source $::env(FLOW_DIR)/global_connect.tcl
