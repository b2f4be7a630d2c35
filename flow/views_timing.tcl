suppress_message STA 1212

# LIBRARIES
# A timing model is written with its own corner alone. A mode's SDC is
# written with every corner loaded, so that each clock's reference register
# is the one nearest its mean arrival at all of them.
set corners $::env(VIEWS_CORNERS)
foreach corner $corners {
    if {![info exists ::env(VIEWS_LIBS_$corner)] || ![llength $::env(VIEWS_LIBS_$corner)]} {
        error "views_timing: no libraries for corner $corner"
    }
}
if {[llength $corners] == 1} {
    foreach library $::env(VIEWS_LIBS_$corners) {
        read_liberty $library
    }
    read_db $::env(VIEWS_ODB)
    read_spef $::env(VIEWS_NAME).spef
} else {
    define_corners {*}$corners
    foreach corner $corners {
        foreach library $::env(VIEWS_LIBS_$corner) {
            read_liberty -corner $corner $library
        }
    }
    read_db $::env(VIEWS_ODB)

    # Without -corner the parasitics reach the first corner only, and the
    # others are timed with no wire parasitics.
    foreach corner $corners {
        read_spef -corner $corner $::env(VIEWS_NAME).spef
    }
}
set ::clock_tree_built 1

if {[info exists ::env(VIEWS_MODE)]} {
    # MODE CONSTRAINTS
    # The timer writes the SDC back as it read it in this mode, with the port
    # budgets' reference pins, the case analysis and the crossings' register
    # lists resolved, so the file needs neither the repository nor the
    # sign-off library behind at_mean_arrival.
    set mode $::env(VIEWS_MODE)
    set sdc $::env(VIEWS_NAME)_$mode.sdc

    # write_sdc gives every value in the session's units but no set_units,
    # so the project SDC's own line goes in front.
    set project [open $::env(VIEWS_SDC)]
    set units [lsearch -all -inline -regexp [split [read $project] \n] {^set_units }]
    close $project
    if {![llength $units]} {
        error "views_timing: $::env(VIEWS_SDC) has no set_units line"
    }

    set ::env(SIGNOFF_MODE) $mode
    source $::env(VIEWS_SDC)
    write_sdc -no_timestamp $sdc.tmp
    set out [open $sdc w]
    puts $out "# $::env(VIEWS_LIBRARY), mode $mode, as timed on [file tail $::env(VIEWS_ODB)]"
    puts $out [join $units \n]
    set in [open $sdc.tmp]
    fcopy $in $out
    close $in
    close $out
    file delete $sdc.tmp
} else {
    # CONSTRAINTS
    # The SDC drives every input through BUFx2, and write_timing_model would
    # add that driver to each arc from a clock although the top brings its
    # own. set_drive 0 does not replace a driving cell in OpenSTA, so the
    # command is skipped while the SDC is read, in this session only.
    proc set_driving_cell {args} {}
    set ::env(SIGNOFF_MODE) func
    source $::env(VIEWS_SDC)

    # TIMING MODEL
    set corner $corners
    set model $::env(VIEWS_NAME)_$corner.lib
    write_timing_model -library_name $::env(VIEWS_LIBRARY)_$corner $model.tmp

    # The macro has a typical view only, so the note goes into every corner.
    set out [open $model w]
    puts $out "/* Arcs whose paths pass through a fakeregfile_128x64 macro rest on its typical-only"
    puts $out "   Liberty model, derated by 10% in the block's SDC, and are estimates at this corner. */"
    set in [open $model.tmp]
    fcopy $in $out
    close $in
    close $out
    file delete $model.tmp
}
