source flow/common/libraries.tcl
read_db $::env(FLOW_RESULTS)/9_route.odb

# extraction has a session of its own, because it drops the router's patches from the database in
# memory, and the ECO writes the database that sign-off reads
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(FLOW_RESULTS)/9_route.spef
