source $::env(PLATFORM_DIR)/setRC.tcl

# The platform estimates clock wires at 51 ohm/um. The tree is routed on M4
# and up, so it is estimated on M5 (19 ohm/um) as built.
set_wire_rc -clock -layer M5
