read_db $::env(VIEWS_ODB)
set name $::env(VIEWS_NAME)

# NETLIST AND DEF
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $name.v
write_def $name.def

# ABSTRACT
# Every layer that the block uses is blocked over its whole outline, so the
# top neither routes through it nor needs its wiring.
write_abstract_lef -bloat_occupied_layers $name.lef

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $name.spef
