# Each macro clock gate is tapped from the core_clk tree at the net whose
# arrival brings the macro clock pins MACRO_CLOCK_EARLY_PS ahead of the mean
# register arrival, which covers the macros' 50 ps input hold.
set block [ord::get_db_block]
set early $::env(MACRO_CLOCK_EARLY_PS)

# MACRO CLOCK GATES
# The gates that drive macro clock pins and have no clock of their own yet.
set gates {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin {rclk wclk} {
        set gate [[[$inst findITerm $pin] getNet] getFirstOutput]
        if {[[$gate getInst] findITerm CLK] ne "NULL" && [[[$gate getInst] findITerm CLK] getNet] eq "NULL"} {
            dict set gates [[$gate getInst] getName] 1
        }
    }
}
if {[dict size $gates] != 32} {
    utl::error FLW 913 "found [dict size $gates] untapped macro clock gates, not 32"
}

# Arrivals are read only after a full timing update.
sta::worst_slack_cmd max

proc late_arrival {pin_name} {
    set vertex [lindex [[sta::find_pin $pin_name] vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$path eq "NULL"} {
        return ""
    }
    return [sta::time_sta_ui [$path arrival]]
}

proc iterm_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# TREE NETS
# Walk the tree from the clock port through its buffers and inverters.
set tree_nets {}
set pending [list [[$block findBTerm core_clk] getNet]]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend tree_nets $net
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {![regexp {^(BUF|INV|CLKBUF)} [[$inst getMaster] getName]]} {
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend pending [$output getNet]
            }
        }
    }
}

# Driver pin, place and late arrival of each tree net below the root.
set taps {}
foreach net $tree_nets {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set arrival [late_arrival [iterm_name $iterm]]
        if {$arrival eq ""} {
            continue
        }
        lassign [[$iterm getInst] getLocation] x y
        lappend taps [list $net $arrival $x $y]
    }
}
if {![llength $taps]} {
    utl::error FLW 911 "no buffered core_clk tree nets found"
}

# TAP CHOICE
# Each gate hangs on its tap through a buffer placed at the tap's driver, so
# the tree net carries one buffer input rather than the wire to the gate.
# Unbuffered taps on the delay chain in front of the ungated registers' tree
# loaded it by up to 49 fF and made all of those registers 110 ps late.
set register_mean [mean_clock_arrival core_clk WC]
set dbu [$block getDefUnits]
set gate_delay 65.0
set ps_per_um 1.0
set tap_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
foreach gate_name [dict keys $gates] {
    set gate [$block findInst $gate_name]
    set tap_buffer [odb::dbInst_create $block $tap_master ${gate_name}_tap]
    # The net takes another name than its buffer, because a SPEF node of a
    # net named like an instance is read as that instance's pin (STA-1652),
    # and the net's parasitics are lost.
    set tap_net [odb::dbNet_create $block ${gate_name}_tap_clk]
    $tap_net setSigType CLOCK
    [$tap_buffer findITerm Y] connect $tap_net
    [$gate findITerm CLK] connect $tap_net
    set clock_pin [$tap_buffer findITerm A]
    lassign [$gate getLocation] gate_x gate_y
    set target [expr {$register_mean - $early - $gate_delay}]
    set best ""
    set best_cost 1e9
    set nearest ""
    set nearest_lateness 1e9
    foreach tap $taps {
        lassign $tap net arrival x y
        set distance [expr {(abs($x - $gate_x) + abs($y - $gate_y)) / double($dbu)}]
        set lateness [expr {$arrival + $ps_per_um * $distance - $target}]
        if {$lateness < $nearest_lateness} {
            set nearest_lateness $lateness
            set nearest $net
        }
        if {$lateness > 0} {
            continue
        }
        set cost [expr {-$lateness + $ps_per_um * $distance}]
        if {$cost < $best_cost} {
            set best_cost $cost
            set best $net
        }
    }

    # The advance keeps 10 ps over the macros' 50 ps hold, so a gate at the
    # far end of a row may take the earliest tap up to 10 ps late and leave
    # the rest to hold repair. On run base-13's tree the gates of the east
    # bank missed the target by 2.5 ps (mean register arrival 382.9 ps).
    if {$best eq "" && $nearest_lateness <= 10.0} {
        utl::warn FLW 915 [format "%s tapped %.1f ps later than its target" $gate_name $nearest_lateness]
        set best $nearest
    }
    if {$best eq ""} {
        utl::error FLW 912 [format "no core_clk tree net early enough for %s, the earliest is %.1f ps late" $gate_name $nearest_lateness]
    }
    $clock_pin connect $best
    lassign [[[$best getFirstOutput] getInst] getLocation] tap_x tap_y
    $tap_buffer setLocation $tap_x $tap_y
    $tap_buffer setPlacementStatus PLACED
}
source $::env(FLOW_DIR)/global_connect.tcl

# REFINEMENT
# A gate whose macro pin still comes later than planned moves one level up
# the tree, to the net that drives its tap's buffer.
proc parent_net {net} {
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

proc macro_pin_arrival {gate} {
    set latest ""
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            set arrival [late_arrival [iterm_name $iterm]]
            if {$latest eq "" || $arrival > $latest} {
                set latest $arrival
            }
        }
    }
    return $latest
}

set latest_allowed [expr {$register_mean - $early + 10.0}]
for {set round 0} {$round < 3} {incr round} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set moved 0
    foreach gate_name [dict keys $gates] {
        set gate [$block findInst $gate_name]
        if {[macro_pin_arrival $gate] <= $latest_allowed} {
            continue
        }
        set clock_pin [[$block findInst ${gate_name}_tap] findITerm A]
        set parent [parent_net [$clock_pin getNet]]
        if {$parent eq "" || [$parent getName] eq "core_clk"} {
            continue
        }
        $clock_pin disconnect
        $clock_pin connect $parent
        incr moved
    }
    puts "Tap refinement round $round moved $moved gates"
    if {!$moved} {
        break
    }
}

# REPORT
estimate_parasitics -placement
sta::worst_slack_cmd max
puts [format "%-48s %8s %8s %8s" "macro clock pin" "tap ps" "pin ps" "ahead ps"]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin {rclk wclk} {
        set iterm [$inst findITerm $pin]
        set gate [[$iterm getNet] getFirstOutput]
        set tap_net [[[$block findInst "[[$gate getInst] getName]_tap"] findITerm A] getNet]
        set tap_arrival [late_arrival [iterm_name [$tap_net getFirstOutput]]]
        set pin_arrival [late_arrival [iterm_name $iterm]]
        puts [format "%-48s %8.1f %8.1f %8.1f" [iterm_name $iterm] $tap_arrival $pin_arrival [expr {$register_mean - $pin_arrival}]]
    }
}
puts [format "core_clk mean register arrival %.1f ps at WC" $register_mean]
