set failures 0
proc fail {message} {
    upvar #0 failures failures
    incr failures
    puts "FAIL pin_check: $message"
}
proc um {value} {
    upvar #0 dbu dbu
    return [expr {double($value) / $dbu(reduced)}]
}
proc shapes_text {shapes} {
    set text {}
    foreach shape $shapes {
        lassign $shape layer width height
        lappend text "$layer [um $width] x [um $height] um"
    }
    return [join $text ", "]
}

# INPUTS
foreach name {BASE_ODB REDUCED_ODB} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        puts "FAIL pin_check: no readable $name"
        exit 1
    }
}

# PINS OF ONE LAYOUT
# Each signal pin is kept with its side, its shapes (layer, width, height)
# and its box measured from the die's west and north edges, in database
# units. Supply pins are kept by layer and strap width only.
proc read_pins {file layout} {
    upvar #0 $layout pins dbu dbu height height names names
    set db [odb::dbDatabase_create]
    if {[catch {odb::read_db $db $file} message] || [$db getChip] eq "NULL"} {
        puts "FAIL pin_check: cannot read $file ($message)"
        exit 1
    }
    set block [[$db getChip] getBlock]
    set die [$block getDieArea]
    set dbu($layout) [$block getDbUnitsPerMicron]
    set height($layout) [$die dy]
    set names($layout) {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set shapes {}
        set placed 1
        foreach bpin [$bterm getBPins] {
            if {[$bpin getPlacementStatus] eq "NONE"} {
                set placed 0
            }
            foreach box [$bpin getBoxes] {
                set layer [[$box getTechLayer] getName]
                lappend shapes [list $layer [$box getDX] [$box getDY]]
            }
        }
        lappend names($layout) $name
        if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
            set widths {}
            foreach shape $shapes {
                lassign $shape layer dx dy
                lappend widths [list $layer [expr {min($dx, $dy)}]]
            }
            set pins($name) [list supply [lsort -unique $widths]]
            continue
        }
        if {!$placed || ![llength $shapes]} {
            set pins($name) [list unplaced]
            continue
        }
        set box [$bterm getBBox]
        set west [expr {[$box xMin] - [$die xMin]}]
        set east [expr {[$die xMax] - [$box xMax]}]
        set north [expr {[$die yMax] - [$box yMax]}]
        set south [expr {[$box yMin] - [$die yMin]}]
        set sides {}
        foreach side {west north south east} {
            if {[set $side] == 0} {
                lappend sides $side
            }
        }
        if {![llength $sides]} {
            set sides {{off every edge}}
        } elseif {[llength $sides] > 1} {
            set sides [list "on [llength $sides] edges"]
        }
        set pins($name) [list signal [lindex $sides 0] [lsort $shapes] $west $north]
    }
}

read_pins $::env(BASE_ODB) base
read_pins $::env(REDUCED_ODB) reduced
if {$dbu(base) != $dbu(reduced)} {
    fail "the base has $dbu(base) and the reduced layout $dbu(reduced) database units per micron"
}

# PRESENCE, LAYER AND SIZE
foreach name $names(base) {
    if {![info exists reduced($name)]} {
        fail "pin $name of the base is missing from the reduced layout"
    }
}
foreach name $names(reduced) {
    if {![info exists base($name)]} {
        fail "pin $name of the reduced layout is not in the base"
    }
}
set compared 0
set supplies 0
foreach name $names(base) {
    if {![info exists reduced($name)]} {
        continue
    }
    set kind [lindex $base($name) 0]
    if {$kind eq "unplaced" || [lindex $reduced($name) 0] eq "unplaced"} {
        fail "pin $name is not placed in [expr {$kind eq "unplaced" ? "the base" : "the reduced layout"}]"
        continue
    }
    if {$kind ne [lindex $reduced($name) 0]} {
        fail "pin $name is a $kind pin in the base and a [lindex $reduced($name) 0] pin in the reduced layout"
        continue
    }
    # Supply straps span the core, so their length and count follow its
    # height and only their layers and widths must agree.
    if {$kind eq "supply"} {
        incr supplies
        if {[lindex $base($name) 1] ne [lindex $reduced($name) 1]} {
            fail "supply pin $name has straps {[lindex $base($name) 1]} in the base, {[lindex $reduced($name) 1]} in the reduced layout"
        }
        continue
    }
    incr compared
    lassign $base($name) kind base_side base_shapes base_west base_north
    lassign $reduced($name) kind side shapes west north
    if {$base_shapes ne $shapes} {
        fail "pin $name is [shapes_text $shapes], in the base [shapes_text $base_shapes]"
    }
    if {$base_side ne $side} {
        fail "pin $name lies $base_side in the base and $side in the reduced layout"
        continue
    }
    switch $side {
        west - north {
            if {$west != $base_west || $north != $base_north} {
                fail "pin $name lies $side at [um $west], [um $north] um from the north-west corner, in the base at [um $base_west], [um $base_north] um"
            }
        }
        south {
            if {$west != $base_west} {
                fail "pin $name lies south at x [um $west] um, in the base at [um $base_west] um"
            }
            lappend south_order(base) [list $base_west $name]
            lappend south_order(reduced) [list $west $name]
        }
    }
}

# EDGES
# No pin may stand on the east edge, nor off every edge, in either layout.
set count(base) {}
set count(reduced) {}
foreach layout {base reduced} {
    foreach name $names($layout) {
        set entry [set ${layout}($name)]
        if {[lindex $entry 0] ne "signal"} {
            continue
        }
        set side [lindex $entry 1]
        if {$side eq "east"} {
            fail "pin $name lies on the east edge of the $layout layout"
        } elseif {$side ni {west north south}} {
            fail "pin $name lies $side of the $layout layout"
        }
        dict incr count($layout) $side
    }
}

# SOUTH ORDER
if {[info exists south_order(base)]} {
    set base_names {}
    foreach entry [lsort -integer -index 0 $south_order(base)] {
        lappend base_names [lindex $entry 1]
    }
    set position 0
    foreach entry [lsort -integer -index 0 $south_order(reduced)] {
        set name [lindex $entry 1]
        if {$name ne [lindex $base_names $position]} {
            fail "south pin [expr {$position + 1}] from the west is $name, in the base [lindex $base_names $position]"
        }
        incr position
    }
}

if {!$compared} {
    fail "no signal pins to compare"
}
if {$failures} {
    puts "FAIL pin_check: $failures problems between $::env(BASE_ODB) and $::env(REDUCED_ODB)"
    exit 1
}
set sides {}
foreach side {west north south east} {
    lappend sides "[expr {[dict exists $count(reduced) $side] ? [dict get $count(reduced) $side] : 0}] $side"
}
puts [format "PASS pin_check: %d signal pins (%s) and %d supply pins match, die %.3f um shorter, %s against %s" \
    $compared [join $sides ", "] $supplies [expr {double($height(base) - $height(reduced)) / $dbu(base)}] \
    $::env(REDUCED_ODB) $::env(BASE_ODB)]
