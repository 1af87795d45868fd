# Extraction drops the router's patches, so it runs in a session of its own
# that writes nothing but the SPEF.
read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/5_3_fillcell.spef
