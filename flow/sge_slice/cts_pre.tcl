# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, and the route stage
# puts the tree on M4 to M6 (global_route.tcl), which have 12 to 20.
set_wire_rc -clock -layer M5
