set failures 0
proc fail {message} {
    upvar #0 failures failures
    incr failures
    puts "FAIL floorplan_check: $message"
}
proc open_block {file} {
    set db [odb::dbDatabase_create]
    odb::read_db $db $file
    return [[$db getChip] getBlock]
}
proc um {value} {
    return [expr {$value / 1000.0}]
}
proc on_pitch {value offset} {
    set steps [expr {($value - $offset) / 0.048}]
    return [expr {abs($steps - round($steps)) < 1e-6}]
}

# INPUTS
foreach name {LAYOUT_ODB NETLIST_ODB FLOW_SETTINGS SDC_FILE} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        puts "FAIL floorplan_check: no readable $name"
        exit 1
    }
}
set settings [open $::env(FLOW_SETTINGS)]
while {[gets $settings line] >= 0} {
    if {[regexp {^(\w+): (.*)$} $line -> name value]} {
        set setting($name) [string trim $value]
    }
}
close $settings
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER REVISION CORE_UTILIZATION_PCT REDUCED_UTILIZATION_PCT
              HEIGHT_STEP_UM CORE_MARGIN_UM MACRO_TOP_STEPS MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y
              SCAN_CHAINS SCAN_FABRIC_CHAINS} {
    if {![info exists setting($name)] || $setting($name) eq ""} {
        puts "FAIL floorplan_check: flow setting $name is missing"
        exit 1
    }
}
set reduced [expr {$setting(REVISION) eq "reduced"}]
set block [open_block $::env(LAYOUT_ODB)]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_top [um [$die yMax]]
set die_width [um [$die dx]]
set core_height [um [$core dy]]
set step $setting(HEIGHT_STEP_UM)

# ROUTING LAYERS
if {$setting(MIN_ROUTING_LAYER) ne "M2" || $setting(MAX_ROUTING_LAYER) ne "M7"} {
    fail "signal routing is $setting(MIN_ROUTING_LAYER) to $setting(MAX_ROUTING_LAYER), not M2 to M7"
}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > 7} {
                fail "pin [$bterm getName] lies on [[$box getTechLayer] getName]"
            }
        }
    }
}

# OUTLINE AND UTILIZATION
set steps [expr {$core_height / $step}]
if {abs($steps - round($steps)) > 1e-6} {
    fail [format "core height %.3f um is not a whole number of %.2f um steps" $core_height $step]
}
set ratio [expr {$die_width / [um [$die dy]]}]
if {!$reduced && ($ratio < 1.9 || $ratio > 2.1)} {
    fail [format "die is %.3f by %.3f um, not about 2:1" $die_width [um [$die dy]]]
}
set netlist [open_block $::env(NETLIST_ODB)]
set used 0.0
foreach inst [$netlist getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set start [expr {100.0 * $used / ([um [$core dx]] * $core_height)}]
# The reduced strip must be the smallest whole number of steps that reaches
# its target: one step less would fall short.
if {$reduced} {
    set one_less [expr {$start * $core_height / ($core_height + $step)}]
    if {$start < $setting(REDUCED_UTILIZATION_PCT) || $one_less >= $setting(REDUCED_UTILIZATION_PCT)} {
        fail [format "starting utilization %.2f%%, target the first step at or above %s%%" $start $setting(REDUCED_UTILIZATION_PCT)]
    }
} elseif {abs($start - $setting(CORE_UTILIZATION_PCT)) > 0.5} {
    fail [format "starting utilization %.2f%%, target %s%%" $start $setting(CORE_UTILIZATION_PCT)]
}

# MACROS
# Sixteen macros, fixed, on the manufacturing grid, one copy in each half,
# banks west to east, R180 on the left of each pair and MX on the right,
# tops at the flow's distance from the core's north edge, and pins on M4
# and M5 tracks.
set macro_top [expr {[um [$core yMax]] - $setting(MACRO_TOP_STEPS) * $step}]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lappend macros $inst
    set name [$inst getName]
    set box [$inst getBBox]
    if {![regexp {u_copy(\d).*g_bank\\?\[(\d)\\?\].*u_(lo|hi)} $name -> copy bank side]} {
        fail "macro $name has no copy, bank and side in its name"
        continue
    }
    set want [expr {$side eq "lo" ? "R180" : "MX"}]
    if {[$inst getOrient] ne $want} {
        fail "$name is [$inst getOrient], not $want"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        fail "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
        fail "$name lies outside the core"
    }
    set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
    if {($centre < ([$core xMin] + [$core xMax]) / 2.0) != ($copy == 0)} {
        fail "$name lies outside its engine's half"
    }
    if {abs([um [$box yMax]] - $macro_top) > 1e-6} {
        fail [format "%s top at %.3f um, not %.3f um" $name [um [$box yMax]] $macro_top]
    }
    set pin_x [expr {$side eq "lo" ? [um [$box xMax]] - 0.012 : [um [$box xMin]] + 0.012}]
    set pin_y [expr {[um [$box yMax]] - 0.060}]
    if {![on_pitch $pin_x 0.012] || ![on_pitch $pin_y 0.012]} {
        fail [format "%s pins at x %.3f, y %.3f um are off the M5 and M4 tracks" $name $pin_x $pin_y]
    }
    set position($copy,$bank,$side) [$box xMin]
}
if {[llength $macros] != 16} {
    fail "[llength $macros] macros, not 16"
}
foreach copy {0 1} {
    for {set bank 0} {$bank < 4} {incr bank} {
        if {![info exists position($copy,$bank,lo)] || ![info exists position($copy,$bank,hi)]} {
            fail "copy $copy bank $bank lacks a macro"
            continue
        }
        if {$position($copy,$bank,lo) >= $position($copy,$bank,hi)} {
            fail "copy $copy bank $bank: lo is not west of hi"
        }
        if {$bank > 0 && [info exists position($copy,[expr {$bank - 1}],hi)] &&
            $position($copy,[expr {$bank - 1}],hi) >= $position($copy,$bank,lo)} {
            fail "copy $copy: bank $bank is not east of bank [expr {$bank - 1}]"
        }
    }
}

# KEEP-OUTS
# No row, and once cells are legalized no standard cell, lies within a halo
# of a macro, and no two macros overlap.
set halo_x [expr {int(round($setting(MACRO_ROWS_HALO_X) * 1000))}]
set halo_y [expr {int(round($setting(MACRO_ROWS_HALO_Y) * 1000))}]
set keepouts {}
foreach macro $macros {
    set box [$macro getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
                          [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}] [$macro getName]]
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $macro && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            fail "[$macro getName] overlaps [$other getName]"
        }
    }
}
proc inside_keepout {box keepouts} {
    foreach keepout $keepouts {
        lassign $keepout x0 y0 x1 y1 name
        if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
            return $name
        }
    }
    return ""
}
foreach row [$block getRows] {
    set name [inside_keepout [$row getBBox] $keepouts]
    if {$name ne ""} {
        fail "row [$row getName] lies within the halo of $name"
    }
}
set cells {}
set off_rows 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst isPlaced]} {
        lappend cells $inst
        if {([[$inst getBBox] yMin] - [$core yMin]) % 270} {
            incr off_rows
        }
    }
}
if {$off_rows} {
    puts "NOTE floorplan_check: $off_rows cells are not legalized yet, so halos are held by the rows alone"
} else {
    set intruders 0
    foreach inst $cells {
        set name [inside_keepout [$inst getBBox] $keepouts]
        if {$name ne "" && [incr intruders] <= 5} {
            fail "[$inst getName] lies within the halo of $name"
        }
    }
    if {$intruders > 5} {
        fail "[expr {$intruders - 5}] more cells lie within macro halos"
    }
}

# PINS
# West: seq0_, then the core clock and reset, then seq1_, then scan, none in
# the south strip. North: alu0_ in the west half, alu1_ in the east half.
# South: axi_ centred with the fabric clock and reset beside. East: none.
proc pin_centre {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}] \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc pin_group {name} {
    foreach {pattern group} {seq0_* seq0 core_clk core core_rst_n core seq1_* seq1 scan_* scan test_mode scan
                             alu0_* alu0 alu1_* alu1 axi_* axi fabric_clk fabric fabric_rst_n fabric} {
        if {[string match $pattern $name]} {
            return $group
        }
    }
    return other
}
set strip_top [um [$core yMin]]
if {!$reduced} {
    set core_width [um [$core dx]]
    while {$used / ($core_width * ($core_height - ($strip_top - [um [$core yMin]]))) < $setting(REDUCED_UTILIZATION_PCT) / 100.0} {
        set strip_top [expr {$strip_top + $step}]
    }
}
set die_centre [expr {$die_width / 2.0}]
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set group [pin_group $name]
    if {[llength [$bterm getBPins]] == 0 || [[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE"} {
        fail "pin $name is not placed"
        continue
    }
    lassign [pin_centre $bterm] x y x0 y0 x1 y1
    switch $group {
        seq0 - core - seq1 - scan {
            set side west
            set ok [expr {$x0 == [$die xMin] && [on_pitch $y 0.012] && $y > $strip_top}]
            lappend west_y($group) $y
            set offset($name) [format %.3f [expr {$die_top - $y}]]
        }
        alu0 - alu1 {
            set side north
            set ok [expr {$y1 == [$die yMax] && [on_pitch $x 0.012] && ($x < $die_centre) == ($group eq "alu0")}]
            set offset($name) [format %.3f $x]
        }
        axi - fabric {
            set side south
            set ok [expr {$y0 == [$die yMin] && [on_pitch $x 0.012]}]
            lappend south_x($group) $x
            set offset($name) [format %.3f $x]
        }
        default {
            set ok 0
            set side none
        }
    }
    if {!$ok} {
        fail [format "pin %s at %.3f, %.3f um is off its %s place" $name $x $y $side]
    }
}
foreach {upper lower} {seq0 core core seq1 seq1 scan} {
    if {[info exists west_y($upper)] && [info exists west_y($lower)] &&
        [tcl::mathfunc::min {*}$west_y($upper)] <= [tcl::mathfunc::max {*}$west_y($lower)]} {
        fail "west pins of $upper do not all lie above those of $lower"
    }
}
if {[info exists south_x(axi)]} {
    set axi_left [tcl::mathfunc::min {*}$south_x(axi)]
    set axi_right [tcl::mathfunc::max {*}$south_x(axi)]
    if {abs(($axi_left + $axi_right) / 2.0 - $die_centre) > 1.0} {
        fail [format "axi_ pins are centred at %.3f um, not %.3f um" [expr {($axi_left + $axi_right) / 2.0}] $die_centre]
    }
    foreach x $south_x(fabric) {
        if {($x > $axi_left - 5.0 && $x < $axi_left) || ($x > $axi_right && $x < $axi_right + 5.0)} {
            continue
        }
        fail [format "a fabric clock or reset pin at %.3f um is not beside the axi_ pins" $x]
    }
}

# The reduced revision keeps every west and north pin at its offset from the
# north-west corner, and every south pin at its x and in its order.
if {$reduced} {
    if {![info exists ::env(BASE_ODB)] || ![file readable $::env(BASE_ODB)]} {
        fail "the reduced revision needs a readable BASE_ODB"
    } else {
        set base [open_block $::env(BASE_ODB)]
        set base_top [um [[$base getDieArea] yMax]]
        foreach bterm [$base getBTerms] {
            set name [$bterm getName]
            if {[[$bterm getNet] getSigType] in {POWER GROUND} || ![info exists offset($name)]} {
                continue
            }
            lassign [pin_centre $bterm] x y
            set base_offset [format %.3f [expr {[pin_group $name] in {seq0 core seq1 scan} ? $base_top - $y : $x}]]
            if {$base_offset ne $offset($name)} {
                fail "pin $name moved from $base_offset to $offset($name) um"
            }
        }
        foreach macro $macros {
            set base_macro [$base findInst [$macro getName]]
            if {$base_macro eq "NULL"} {
                continue
            }
            set dx [expr {[[$macro getBBox] xMin] - [[$base_macro getBBox] xMin]}]
            set dy [expr {($die_top - [um [[$macro getBBox] yMax]]) - ($base_top - [um [[$base_macro getBBox] yMax]])}]
            if {$dx != 0 || abs($dy) > 1e-6} {
                fail "macro [$macro getName] moved against the north-west corner"
            }
        }
    }
}

# SCAN CHAINS
# Each chain runs from scan_in[k] through SI and QN to scan_out[k], holds
# only scan flops of one clock domain and no synchronizer first stage, and
# together the chains hold every scan flop once. The fabric chains are the
# last ones, as in the constraints.
proc clock_root {block iterm} {
    upvar #0 roots roots
    set net [$iterm getNet]
    set seen {}
    while {$net ne "NULL"} {
        set name [$net getName]
        if {[info exists roots($name)]} {
            set root $roots($name)
            break
        }
        lappend seen $name
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            set root [[lindex $bterms 0] getName]
            break
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            set root none
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            set root "$master [$inst getName]"
            break
        }
    }
    if {$net eq "NULL"} {
        set root none
    }
    foreach name $seen {
        set roots($name) $root
    }
    return $root
}

if {![info exists ::env(SCAN_CHAINS_FILE)] || ![file readable $::env(SCAN_CHAINS_FILE)]} {
    fail "no readable SCAN_CHAINS_FILE"
} else {
    set sdc [open $::env(SDC_FILE)]
    set sdc_text [read $sdc]
    close $sdc
    if {![regexp {set fabric_chains \{([^\}]*)\}} $sdc_text -> sdc_fabric]} {
        fail "the constraints name no fabric chains"
        set sdc_fabric {}
    }
    set chains $setting(SCAN_CHAINS)
    set first_fabric [expr {$chains - $setting(SCAN_FABRIC_CHAINS)}]
    set expected_fabric {}
    for {set chain $first_fabric} {$chain < $chains} {incr chain} {
        lappend expected_fabric $chain
    }
    if {[lsort -integer $sdc_fabric] ne $expected_fabric} {
        fail "the constraints put chains {$sdc_fabric} on fabric_clk, the flow {$expected_fabric}"
    }

    set listing [open $::env(SCAN_CHAINS_FILE)]
    set chain -1
    while {[gets $listing line] >= 0} {
        if {[regexp {^chain (\d+) (\S+) } $line -> chain clock]} {
            set members($chain) {}
            set chain_clock($chain) $clock
        } elseif {$chain >= 0 && $line ne ""} {
            lappend members($chain) $line
        }
    }
    close $listing

    set on_chains 0
    for {set chain 0} {$chain < $chains} {incr chain} {
        if {![info exists members($chain)] || ![llength $members($chain)]} {
            fail "chain $chain is missing or empty"
            continue
        }
        set want [expr {$chain < $first_fabric ? "core_clk" : "fabric_clk"}]
        if {$chain_clock($chain) ne $want} {
            fail "chain $chain is listed on $chain_clock($chain), not $want"
        }
        set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set domains {}
        foreach name $members($chain) {
            incr on_chains
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                fail "chain $chain: no flop $name"
                set previous NULL
                continue
            }
            if {[string match *meta_q* $name]} {
                fail "chain $chain holds the synchronizer first stage $name"
            }
            if {![string match SDFH* [[$inst getMaster] getName]]} {
                fail "chain $chain: $name is [[$inst getMaster] getName], not a scan flop"
                continue
            }
            # Hold repair may put buffers and delay cells between a flop and
            # the next one's SI.
            set link [[$inst findITerm SI] getNet]
            for {set hop 0} {$hop < 20 && $link ne "NULL" && $link ne $previous} {incr hop} {
                set driver [$link getFirstOutput]
                if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
                    break
                }
                set link [[[$driver getInst] findITerm A] getNet]
            }
            if {$previous eq "NULL" || $link ne $previous} {
                fail "chain $chain is broken at $name"
            }
            set domain [clock_root $block [$inst findITerm CLK]]
            if {$domain ni $domains} {
                lappend domains $domain
            }
            set previous [[$inst findITerm QN] getNet]
        }
        if {$domains ne [list $want]} {
            fail "chain $chain is clocked by {$domains}, not $want"
        }
        # The port may sit behind the port buffer, repair buffers and delay cells.
        set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
        for {set hop 0} {$hop < 10 && $out_net ne "NULL" && $out_net ne $previous} {incr hop} {
            set driver [$out_net getFirstOutput]
            if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
                break
            }
            set out_net [[[$driver getInst] findITerm A] getNet]
        }
        if {$out_net ne $previous} {
            fail "chain $chain does not end on scan_out\[$chain\]"
        }
    }
    set scan_flops 0
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            incr scan_flops
        }
    }
    if {$scan_flops != $on_chains} {
        fail "$on_chains flops on chains, $scan_flops scan flops in the layout"
    }
}

if {$failures} {
    puts "FAIL floorplan_check: $failures problems in $::env(LAYOUT_ODB)"
    exit 1
}
puts [format "PASS floorplan_check: %s, start %.2f%%, %d macros, %d pins, %d flops on %s chains" \
    $::env(LAYOUT_ODB) $start [llength $macros] [llength [$block getBTerms]] $on_chains $setting(SCAN_CHAINS)]
