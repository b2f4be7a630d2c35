set block [ord::get_db_block]
set strong_gate [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_L]

# MACRO CLOCK GATES
# A bank's read gate and write gate each drive the clock pins of its two
# macros, 25 fF apiece. Each gate is split into one strong gate per macro,
# to keep the macro clock slew low. The gates then leave the clock net:
# left on it, the tree builder puts them on a macro tree of their own, so
# they are tapped from the built tree instead (macro_clock_taps.tcl).
set gates {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin {rclk wclk} {
        set gate [[[[$inst findITerm $pin] getNet] getFirstOutput] getInst]
        dict lappend gates [$gate getName] [$inst findITerm $pin]
    }
}
if {[dict size $gates] != 16} {
    utl::error FLW 910 "found [dict size $gates] macro clock gates, not 16"
}

foreach {name macro_pins} $gates {
    set gate [$block findInst $name]
    $gate swapMaster $strong_gate
    lassign [$gate getLocation] x y
    set clone [odb::dbInst_create $block $strong_gate "${name}_second"]
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    foreach pin {ENA SE} {
        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set second_net [odb::dbNet_create $block "[[[$gate findITerm GCLK] getNet] getName]_second"]
    [$clone findITerm GCLK] connect $second_net
    set moved [lindex $macro_pins 1]
    $moved disconnect
    $moved connect $second_net
    [$gate findITerm CLK] disconnect
}
source $::env(FLOW_DIR)/global_connect.tcl
puts "Split [dict size $gates] macro clock gates and took them off the clock net"
