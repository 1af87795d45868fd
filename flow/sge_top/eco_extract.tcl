# Extraction drops the router's patches, so it runs in a session of its own
# that writes nothing but the SPEF. It reads the routed database, or the one
# that SGE_ECO_SOURCE names.
set source 5_3_fillcell
if {[info exists ::env(SGE_ECO_SOURCE)]} {
  set source $::env(SGE_ECO_SOURCE)
}
read_db $::env(RESULTS_DIR)/$source.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/$source.spef
