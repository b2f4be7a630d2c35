namespace eval clock_arrivals {}

proc clock_arrivals::fail {message} {
    puts "FAIL clock_arrivals: $message"
    exit 1
}

proc clock_arrivals::env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# DESIGN
# Sourced into a session that holds the design, the script measures that
# session as it stands. Run on its own, it reads LAYOUT_ODB with the project
# SDC as it is read after the tree.
if {[catch {ord::get_db_block} block] || $block eq "NULL"} {
    foreach name {LAYOUT_ODB PROJECT_SDC SCRIPTS_DIR PLATFORM_TCL LAYER_PARASITICS_FILE CORNERS} {
        if {![info exists ::env($name)] || $::env($name) eq ""} {
            clock_arrivals::fail "$name is not set"
        }
    }
    if {![file readable $::env(LAYOUT_ODB)]} {
        clock_arrivals::fail "no readable LAYOUT_ODB $::env(LAYOUT_ODB)"
    }
    source $::env(SCRIPTS_DIR)/util.tcl
    source $::env(PLATFORM_TCL)
    source $::env(SCRIPTS_DIR)/read_liberty.tcl
    read_db $::env(LAYOUT_ODB)
    set ::clock_tree_built 1
    read_sdc $::env(PROJECT_SDC)
    source $::env(LAYER_PARASITICS_FILE)
    # A routed layout is read with its extracted parasitics.
    if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
        if {![file readable $::env(SPEF_FILE)]} {
            clock_arrivals::fail "no readable SPEF_FILE $::env(SPEF_FILE)"
        }
        foreach corner [sta::scenes] {
            read_spef -corner $corner $::env(SPEF_FILE)
        }
    } else {
        estimate_parasitics -placement
    }
    set block [ord::get_db_block]
}

namespace eval clock_arrivals {
    set clocks [env_or ARRIVAL_CLOCKS {core_clk fabric_clk}]
    set corners [env_or ARRIVAL_CORNERS [sta::scenes]]
    # Optional limits in ps. With either set, the script fails when it is exceeded.
    set window_limit [env_or ARRIVAL_WINDOW_PS ""]
    set slew_limit [env_or CLOCK_SLEW_PS ""]
    # Held constant by sign-off in every mode it times, so never a port path.
    set static_ports {scan_en test_mode}

    foreach corner $corners {
        if {[sta::find_scene $corner] eq "NULL"} {
            fail "unknown corner $corner"
        }
    }
    foreach clock $clocks {
        if {[sta::find_clock $clock] eq "NULL"} {
            fail "no clock $clock"
        }
    }

    # CLOCK NETWORK
    proc is_repeater {inst} {
        set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
        if {$cell eq "NULL"} {
            return 0
        }
        return [expr {[$cell is_buffer] || [$cell is_inverter]}]
    }

    # The instance that gates a clock net, found by walking up through buffers
    # and inverters, or "ungated" when the walk ends at a port.
    proc gate_of {net} {
        upvar #0 ::clock_arrivals::gate_cache cache
        if {[info exists cache($net)]} {
            return $cache($net)
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            set gate [expr {[llength [$net getBTerms]] ? "ungated" : "undriven"}]
        } elseif {[is_repeater [$driver getInst]]} {
            set gate "undriven"
            foreach iterm [[$driver getInst] getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    set gate [gate_of [$iterm getNet]]
                    break
                }
            }
        } else {
            set gate [[$driver getInst] getName]
        }
        set cache($net) $gate
        return $gate
    }

    # Buffers and inverters below the clock port, through gates, and the sinks
    # that the port net drives directly.
    proc tree_cells {port_net} {
        set repeaters 0
        set delay_buffers 0
        set direct_sinks 0
        set seen [dict create]
        set pending [list $port_net]
        while {[llength $pending]} {
            set net [lindex $pending end]
            set pending [lrange $pending 0 end-1]
            if {[dict exists $seen $net]} {
                continue
            }
            dict set seen $net 1
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set repeater [is_repeater $inst]
                if {$net eq $port_net && !$repeater} {
                    incr direct_sinks
                }
                set output [$inst getFirstOutput]
                if {$output eq "NULL" || [$output getNet] eq "NULL" || [$output getNet] eq $net} {
                    continue
                }
                if {$repeater} {
                    incr repeaters
                    if {[string match delaybuf_* [$inst getName]]} {
                        incr delay_buffers
                    }
                    lappend pending [$output getNet]
                } elseif {[[$output getNet] getSigType] eq "CLOCK"} {
                    lappend pending [$output getNet]
                }
            }
        }
        return [list $repeaters $delay_buffers $direct_sinks]
    }

    # ARRIVALS
    # Late arrival of the rising clock edge as a rise at the pin, in ps.
    proc late_rise {vertex clock corner} {
        set edge_time [[sta::find_clock $clock] time rise]
        set found ""
        set paths [$vertex path_iterator rise max]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> path_corner path_clock]} {
                continue
            }
            if {$path_corner eq $corner && $path_clock eq $clock} {
                set time [expr {([$path arrival] - $edge_time) * 1e12}]
                if {$found eq "" || $time > $found} {
                    set found $time
                }
            }
        }
        $paths finish
        return $found
    }

    proc worst_slew {vertex corner} {
        set scenes [list [sta::find_scene $corner]]
        set worst 0.0
        foreach edge {rise fall} {
            set text [$vertex slew_scenes_string $edge $scenes max false 12]
            set worst [expr {max($worst, [sta::time_ui_sta $text] * 1e12)}]
        }
        return $worst
    }

    # PORT REGISTERS
    # Registers whose data input is reached from an input port, or whose output
    # reaches an output port, through combinational logic. Clock ports and the
    # static test inputs are left out.
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set inputs {}
    foreach port [all_inputs] {
        if {[get_full_name $port] ni [concat $clock_ports $static_ports]} {
            lappend inputs $port
        }
    }
    set port_cells [dict create]
    foreach cell [concat [get_fanout -from $inputs -endpoints_only -only_cells] \
                         [get_fanin -to [all_outputs] -startpoints_only -only_cells]] {
        dict set port_cells [get_full_name $cell] 1
    }

    # MEASUREMENT
    sta::worst_slack_cmd max
    set failures 0
    foreach clock $clocks {
        set source [lindex [get_property [get_clocks $clock] sources] 0]
        set port_net [[$block findBTerm [get_full_name $source]] getNet]
        lassign [tree_cells $port_net] repeaters delay_buffers direct_sinks
        if {$direct_sinks || !$repeaters} {
            fail "$clock has no built tree: the port drives $direct_sinks sinks directly and $repeaters buffers"
        }
        if {![[sta::find_clock $clock] is_propagated]} {
            fail "$clock is not propagated"
        }

        set pins {}
        foreach pin [all_registers -clock $clock -clock_pins] {
            if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
                lappend pins $pin
            }
        }
        if {![llength $pins]} {
            fail "$clock reaches no register clock pin"
        }

        foreach corner $corners {
            set groups [dict create]
            set arrivals [dict create]
            set owners [dict create]
            set sum 0.0
            set slew_worst 0.0
            set slew_pin ""
            set slew_over 0
            foreach pin $pins {
                set name [get_full_name $pin]
                set vertex [lindex [$pin vertices] 0]
                set arrival [late_rise $vertex $clock $corner]
                if {$arrival eq ""} {
                    fail "$name has no $clock arrival at $corner"
                }
                set iterm [sta::sta_to_db_pin $pin]
                if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                    fail "$name is not connected"
                }
                dict lappend groups [gate_of [$iterm getNet]] $arrival
                dict set arrivals $name $arrival
                dict set owners $name [get_full_name [$pin instance]]
                set sum [expr {$sum + $arrival}]
                set slew [worst_slew $vertex $corner]
                if {$slew > $slew_worst} {
                    set slew_worst $slew
                    set slew_pin $name
                }
                if {$slew_limit ne "" && $slew > $slew_limit} {
                    incr slew_over
                }
            }
            if {[dict exists $groups undriven]} {
                fail "[llength [dict get $groups undriven]] $clock register clock pins sit below an undriven net"
            }
            set count [llength $pins]
            set mean [expr {$sum / $count}]
            set low [tcl::mathfunc::min {*}[dict values $arrivals]]
            set high [tcl::mathfunc::max {*}[dict values $arrivals]]

            # Port registers
            set port_count 0
            set port_worst 0.0
            set port_pin ""
            dict for {name arrival} $arrivals {
                if {![dict exists $port_cells [dict get $owners $name]]} {
                    continue
                }
                incr port_count
                if {abs($arrival - $mean) > $port_worst} {
                    set port_worst [expr {abs($arrival - $mean)}]
                    set port_pin $name
                }
            }

            # Report
            puts [format "\n%s at %s: %d register clock pins in %d groups" $clock $corner $count [dict size $groups]]
            puts [format "%-56s %5s %8s %8s %8s %8s" group pins mean min max "off ps"]
            set rows {}
            dict for {gate values} $groups {
                set group_mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
                lappend rows [list $gate [llength $values] $group_mean \
                                  [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
            }
            foreach row [lsort -real -index 2 $rows] {
                lassign $row gate size group_mean group_low group_high
                puts [format "%-56s %5d %8.1f %8.1f %8.1f %+8.1f" $gate $size $group_mean $group_low $group_high \
                          [expr {$group_mean - $mean}]]
            }
            set gated [expr {[dict size $groups] - [dict exists $groups ungated]}]
            puts [format "%s %s mean %.1f ps, min %.1f, max %.1f, window %+.1f/%+.1f ps around the mean" \
                      $clock $corner $mean $low $high [expr {$low - $mean}] [expr {$high - $mean}]]
            puts [format "%s %s port registers %d, worst %.1f ps from the mean (%s)" \
                      $clock $corner $port_count $port_worst $port_pin]
            puts [format "%s %s worst clock pin slew %.1f ps (%s)" $clock $corner $slew_worst $slew_pin]
            puts [format "%s %s tree: %d buffers and inverters, %d of them delay buffers, %d gates" \
                      $clock $corner $repeaters $delay_buffers $gated]
            puts [format "SUMMARY %s %s mean %.1f low %+.1f high %+.1f port %.1f slew %.1f buffers %d" \
                      $clock $corner $mean [expr {$low - $mean}] [expr {$high - $mean}] $port_worst \
                      $slew_worst $repeaters]

            if {$window_limit ne "" && max($mean - $low, $high - $mean) > $window_limit} {
                puts [format "FAIL clock_arrivals: %s at %s spreads %+.1f/%+.1f ps, beyond +-%s ps" \
                          $clock $corner [expr {$low - $mean}] [expr {$high - $mean}] $window_limit]
                incr failures
            }
            if {$slew_over} {
                puts "FAIL clock_arrivals: $clock at $corner has $slew_over clock pins above $slew_limit ps slew"
                incr failures
            }
        }
    }
    if {$failures} {
        exit 1
    }
}
