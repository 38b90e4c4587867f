# ==============================================================================
# parasitics.tcl : wire estimates for every stage of the flow
# ==============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform estimates clock wires at 51 ohm/um, against 19 ohm/um for M5.
# The tree is built with buffers close enough for M5, so estimate it there.
set_wire_rc -clock -layer M5

# The platform gives M8 and M9 no resistance, and the supply grid is on them.
# Values per um of minimum width, from the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-10
