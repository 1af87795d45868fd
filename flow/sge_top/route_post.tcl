# UNROUTED NETS
# Keep the routed database for diagnosis when the check below will fail.
if {![design_is_routed -verbose]} {
  write_db $::env(RESULTS_DIR)/5_2_route_unrouted.odb
}
