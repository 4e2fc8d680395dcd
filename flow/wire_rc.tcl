# Wire resistance and capacitance for estimates

source $::env(PLATFORM_DIR)/setRC.tcl

# Estimate clock wires as M5
# The platform puts clock wires at 51 ohm/um, while the tree runs on M4 to M7 and M5 has 19 ohm/um.
set_wire_rc -clock -layer M5
