# Wire parasitics

source $::env(PLATFORM_DIR)/setRC.tcl

# Estimate clock wires as M5 (19 ohm/um), where the tree is routed. The
# platform's clock figure of 51 ohm/um inflates the tree's insertion delay.
set_wire_rc -clock -layer M5
