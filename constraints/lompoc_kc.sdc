set_units -time ps -capacitance fF

# MODE
# The flow runs with scan_en and test_mode free, so that shift paths get
# hold repair. Sign-off sets SIGNOFF_MODE to func or shift.
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode flow
}
if {$mode ni {flow func shift}} {
    error "unknown mode $mode"
}

# CLOCKS
set shift_period 10000
if {$mode eq "shift"} {
    set core_period $shift_period
    set fabric_period $shift_period
} else {
    set core_period 1000
    set fabric_period 1250
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 35 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk fabric_clk}]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM macro has a typical view only, so its delays carry 10% either way
# and its setup and hold times grow by 10%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_check -early 1.10 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_check -late 1.10 [get_lib_cells */fakeregfile_128x64]

# CASE ANALYSIS
if {$mode eq "func"} {
    # Functional mode: scan shift off and reset synchronizers in use.
    set_case_analysis 0 [get_ports {scan_en test_mode}]
} elseif {$mode eq "shift"} {
    # Scan shift: chains shift and the tester drives both resets directly.
    set_case_analysis 1 [get_ports {scan_en test_mode}]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT GROUPS
set core_resets [get_ports core_rst_n]
set fabric_resets [get_ports fabric_rst_n]
set seq_inputs [get_ports {seq0_clause_valid seq0_clause_data* seq0_bundle_valid seq0_bundle_data*
                            seq1_clause_valid seq1_clause_data* seq1_bundle_valid seq1_bundle_data*}]
set seq_outputs [get_ports {seq0_clause_ready seq0_bundle_ready seq1_clause_ready seq1_bundle_ready}]
set alu_outputs [get_ports {alu0_* alu1_*}]
set axi_inputs [get_ports {axi_arready axi_rvalid axi_rdata* axi_rid* axi_rresp* axi_rlast}]
set axi_outputs [get_ports {axi_arvalid axi_araddr* axi_arid* axi_arlen* axi_rready}]
set test_inputs [get_ports {scan_en test_mode}]

# Chains 12 to 15 hold the fabric_clk registers, the others core_clk's.
set fabric_chains {12 13 14 15}
set core_scan_in {}
set core_scan_out {}
set fabric_scan_in {}
set fabric_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
    if {$chain in $fabric_chains} {
        lappend fabric_scan_in [get_ports "scan_in\[$chain\]"]
        lappend fabric_scan_out [get_ports "scan_out\[$chain\]"]
    } else {
        lappend core_scan_in [get_ports "scan_in\[$chain\]"]
        lappend core_scan_out [get_ports "scan_out\[$chain\]"]
    }
}

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_at [at_mean_arrival core_clk]
set fabric_at [at_mean_arrival fabric_clk]

if {$mode eq "shift"} {
    set core_in [expr {0.4 * $core_period}]
    set fabric_in [expr {0.4 * $fabric_period}]
    set_input_delay {*}$core_at -max $core_in [concat $seq_inputs $core_scan_in $core_resets $test_inputs]
    set_input_delay {*}$core_at -min 0 [concat $seq_inputs $core_scan_in $core_resets $test_inputs]
    set_output_delay {*}$core_at -max $core_in [concat $seq_outputs $alu_outputs $core_scan_out]
    set_output_delay {*}$core_at -min 0 [concat $seq_outputs $alu_outputs $core_scan_out]
    set_input_delay {*}$fabric_at -max $fabric_in [concat $axi_inputs $fabric_scan_in $fabric_resets]
    set_input_delay {*}$fabric_at -min 0 [concat $axi_inputs $fabric_scan_in $fabric_resets]
    set_output_delay {*}$fabric_at -max $fabric_in [concat $axi_outputs $fabric_scan_out]
    set_output_delay {*}$fabric_at -min 0 [concat $axi_outputs $fabric_scan_out]
} else {
    # WEST: SEQUENCER
    set_input_delay {*}$core_at -max 450 $seq_inputs
    set_input_delay {*}$core_at -min 0 $seq_inputs
    set_output_delay {*}$core_at -max 550 $seq_outputs
    set_output_delay {*}$core_at -min 0 $seq_outputs

    # NORTH: ALU OPERANDS
    set_output_delay {*}$core_at -max 400 $alu_outputs
    set_output_delay {*}$core_at -min 0 $alu_outputs

    # SOUTH: AXI READ MANAGER
    set_input_delay {*}$fabric_at -max 550 $axi_inputs
    set_input_delay {*}$fabric_at -min 0 $axi_inputs
    set_output_delay {*}$fabric_at -max 550 $axi_outputs
    set_output_delay {*}$fabric_at -min 0 $axi_outputs

    # SCAN AND TEST
    set core_half [expr {0.5 * $core_period}]
    set fabric_half [expr {0.5 * $fabric_period}]
    set_input_delay {*}$core_at -max $core_half $core_scan_in
    set_input_delay {*}$core_at -min 0 $core_scan_in
    if {$mode eq "func"} {
        set_input_delay {*}$core_at -max $core_half $test_inputs
        set_input_delay {*}$core_at -min 0 $test_inputs
    } else {
        # The flow times scan_en and test_mode for their own trees, arriving
        # with the clock; sign-off holds them constant.
        set_input_delay {*}$core_at -max 0 $test_inputs
        set_input_delay {*}$core_at -min 0 $test_inputs
    }
    set_output_delay {*}$core_at -max $core_half $core_scan_out
    set_output_delay {*}$core_at -min 0 $core_scan_out
    set_input_delay {*}$fabric_at -max $fabric_half $fabric_scan_in
    set_input_delay {*}$fabric_at -min 0 $fabric_scan_in
    set_output_delay {*}$fabric_at -max $fabric_half $fabric_scan_out
    set_output_delay {*}$fabric_at -min 0 $fabric_scan_out

    # RESETS
    set_input_delay {*}$core_at -max 0 $core_resets
    set_input_delay {*}$core_at -min 0 $core_resets
    set_input_delay {*}$fabric_at -max 0 $fabric_resets
    set_input_delay {*}$fabric_at -min 0 $fabric_resets
}

# CROSSINGS
proc registers_named {registers pattern} {
    set found {}
    foreach cell $registers {
        if {[string match $pattern [get_full_name $cell]]} {
            lappend found $cell
        }
    }
    return $found
}
set core_registers [all_registers -clock core_clk -cells]
set fabric_registers [all_registers -clock fabric_clk -cells]
set core_meta [registers_named $core_registers *meta_q*]
set fabric_meta [registers_named $fabric_registers *meta_q*]
set core_store [registers_named $core_registers *_fifo*word_q*]
set fabric_store [registers_named $fabric_registers *_fifo*word_q*]

# A pointer's bits may skew by less than one cycle of the faster clock, since
# the source side can step the pointer once in each of its own cycles. Both
# directions are therefore bound by the shorter period.
set pointer_bound [expr {min($core_period, $fabric_period)}]

# Gray pointers and flags into the core side reach the first synchronizer stage within the shorter period.
set_max_delay -ignore_clock_latency $pointer_bound -from $fabric_registers -to $core_meta
# That first stage may go metastable, so it has no hold check.
set_false_path -hold -from $fabric_registers -to $core_meta

# Gray pointers and flags into the fabric side reach the first synchronizer stage within the shorter period.
set_max_delay -ignore_clock_latency $pointer_bound -from $core_registers -to $fabric_meta
# That first stage may go metastable, so it has no hold check.
set_false_path -hold -from $core_registers -to $fabric_meta

# Response words are read by the core side only after their write pointer has crossed.
set_max_delay -ignore_clock_latency $core_period -from $fabric_store -to [get_clocks core_clk]
# A response word is stable whenever the core side reads it, so it has no hold check.
set_false_path -hold -from $fabric_store -to [get_clocks core_clk]

# Request words are read by the fabric side only after their write pointer has crossed.
set_max_delay -ignore_clock_latency $fabric_period -from $core_store -to [get_clocks fabric_clk]
# A request word is stable whenever the fabric side reads it, so it has no hold check.
set_false_path -hold -from $core_store -to [get_clocks fabric_clk]

# ASYNCHRONOUS RESETS
# In shift mode the tester drives the resets as ordinary inputs.
if {$mode ne "shift"} {
    # The core reset pin is asynchronous and reaches only its synchronizer.
    set_max_delay -ignore_clock_latency $core_period -from $core_resets -to $core_meta
    # The fabric reset pin is asynchronous and reaches only its synchronizer.
    set_max_delay -ignore_clock_latency $fabric_period -from $fabric_resets -to $fabric_meta
}
# The synchronizer's first stage takes the pin at any time, so it has no hold
# check in the functional mode. The flow keeps the check, because in shift
# mode the same path is a clocked input whose hold sign-off times (run
# base-10: -36.5 ps at SS from core_rst_n).
if {$mode eq "func"} {
    # First stage of the core reset synchronizer, no hold check
    set_false_path -hold -from $core_resets -to $core_meta
    # First stage of the fabric reset synchronizer, no hold check
    set_false_path -hold -from $fabric_resets -to $fabric_meta
}

# TEST INPUTS IN THE FLOW
if {$mode eq "flow"} {
    # scan_en and test_mode are launched against core_clk only. They change only
    # between shift cycles, so into the fabric domain they get one shift period.
    set_max_delay -ignore_clock_latency $shift_period -from $test_inputs -to [get_clocks fabric_clk]
    # They are static in every mode that sign-off times, so their crossing has no hold check.
    set_false_path -hold -from $test_inputs -to [get_clocks fabric_clk]
    # They reach the AXI outputs only through the reset bypass, which test_mode
    # holds fixed in every signed-off mode, so those paths are not timed here.
    set_false_path -from $test_inputs -to $axi_outputs
}
