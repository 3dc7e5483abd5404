source flow/common/lefs.tcl
read_lef $::env(CLOCK_LEF)
read_def $::env(FLOW_RESULTS)/final.def

# parasitics for the timing views, extracted as sign-off extracts them
# the router's own extraction gives the routed slice 8% more wire capacitance (45.6 against 42.1 pF), which
# made the views slow at both corners; the kit's LEF has no via resistance, so the cuts get the kit's figures
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(FLOW_RESULTS)/views/spmv_slice.spef
