# PORT BUFFERS
# The flow buffers every port before global placement, which then pulls each
# buffer towards its loads. The port's own net is then the long one, and at an
# input it is driven by the BUFx2 that the SDC puts outside the block: on run
# base-12 seq1_clause_data[0] met its buffer 57 um from the pin through
# 24.4 fF, 68.6 ps at SS, on its way to a clock-gate enable that missed setup
# by 26 ps. Each port buffer is moved to its pin, so that it drives the long
# net itself. Clock ports have no buffer here and are left alone.
set block [ord::get_db_block]
set core [$block getCoreArea]
set moved 0
set unbuffered {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
        continue
    }
    set iterms [$net getITerms]
    set buffer NULL
    if {[llength $iterms] == 1} {
        set inst [[lindex $iterms 0] getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            set buffer $inst
        }
    }
    if {$buffer eq "NULL"} {
        lappend unbuffered [$bterm getName]
        continue
    }

    set box [$bterm getBBox]
    set width [[$buffer getMaster] getWidth]
    set height [[$buffer getMaster] getHeight]
    set x [expr {min(max([$box xCenter] - $width / 2, [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max([$box yCenter] - $height / 2, [$core yMin]), [$core yMax] - $height)}]
    $buffer setLocation $x $y
    incr moved
}
utl::info FLW 939 "port buffers: $moved moved to their pins, [llength $unbuffered] ports without one ([join $unbuffered {, }])"
