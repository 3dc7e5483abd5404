source flow/common/libraries.tcl
read_db $::env(FLOW_RESULTS)/9_route.odb

# extraction has a session of its own, because it drops the router's patches from the database in
# memory, and the ECO writes the database that sign-off reads
# the kit's LEF has no via resistance, so the cuts get the figures that sign-off's extraction uses
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(FLOW_RESULTS)/9_route.spef
