# ROUTING RESOURCES
# With the platform's derating of 0.25 on every layer, global routing of run
# 18 did not converge in three rounds of 30 iterations. Its overflow lay in
# the lower half of the band under u_slice0 and u_slice1, where the request
# and shared-memory data run east and west between the output FIFO and the
# south pins, on M2, M4 and M6 only. At 0.10 the same database routed in one
# round with no overflow and 24% of the resources in use. Detailed routing
# works on the real tracks.
set_global_routing_layer_adjustment M2-M7 0.10

# CLOCK LAYERS
# The platform names the clock layers only in the floorplan's session, and
# the tree was built for M5 wires (cts_pre.tcl), so the trunk and the tree
# are held to M4 and up here.
set_routing_layers -clock M4-M7

# REPAIR
# The stage's setup repair clones no gates, as in the tree stage (cts.tcl).
set ::env(SKIP_GATE_CLONING) 1

# SLEW MARGIN
# On run 36's extracted wires, nets of 90 to 100 um from x1 drivers reached
# up to 377.5 ps at SS, 1.47 times the 256 ps that this stage's repair aims
# for at a margin of 20%, though none was left over that aim here. The
# stage's repair therefore keeps 35%, which aims at 208 ps.
set ::env(SLEW_MARGIN) 35
