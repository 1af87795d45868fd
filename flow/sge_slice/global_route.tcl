# CLOCK LAYERS
# The platform names the clock layers (M4 and up) only in the floorplan's
# session, so run 17 routed 1,615 of its 3,640 um of clock wire on M2 and
# M3. One leaf net ran 45 um on M3, and the pass-through registers behind it
# came 45 ps later than the tree step had estimated, which broke the port
# skew limit.
set_routing_layers -clock M4-M6
