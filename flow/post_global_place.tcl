source $::env(FLOW_DIR)/scan_stitch.tcl
source $::env(FLOW_DIR)/port_buffers.tcl
source $::env(FLOW_DIR)/global_connect.tcl
