suppress_message STA 1212
read_db $::env(VIEWS_ODB)
foreach library $::env(VIEWS_LIBS) {
    read_liberty $library
}
read_spef $::env(VIEWS_NAME).spef

# CONSTRAINTS
# The SDC drives every input through BUFx2, and write_timing_model would add
# that driver to each arc from a clock although the top brings its own.
# set_drive 0 does not replace a driving cell in OpenSTA, so the command is
# skipped while the SDC is read, in this session only.
proc set_driving_cell {args} {}
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
source $::env(VIEWS_SDC)

# TIMING MODEL
set corner $::env(VIEWS_CORNER)
write_timing_model -library_name $::env(VIEWS_LIBRARY)_$corner $::env(VIEWS_NAME)_$corner.lib
