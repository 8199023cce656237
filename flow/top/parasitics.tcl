# Wire parasitics
source $::env(PLATFORM_DIR)/setRC.tcl

# Estimate clock nets as M5 wires
# The platform's generic clock estimate is 51 ohm/um, while the tree is routed
# on M4 to M7 (M5 has 19 ohm/um), so the stock figure overstates insertion delay.
set_wire_rc -clock -layer M5
