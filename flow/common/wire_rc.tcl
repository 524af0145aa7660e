# WIRE ESTIMATES
source $::env(PLATFORM_DIR)/setRC.tcl

# Clock nets are estimated as M5 wires (about 19 ohm/um) rather than at the
# platform's 51 ohm/um, which would make the tree buffer twice as often as the
# routed clock needs.
set_wire_rc -clock -layer M5
