source flow/common/libraries.tcl
read_db $::env(FLOW_RESULTS)/4_scan.odb
source flow/slice/settings.tcl
read_sdc constraints/spmv_slice.func.sdc
source flow/common/layout_setup.tcl
set_routing_layers -signal $signal_layers -clock $signal_layers

global_placement -timing_driven -routability_driven -density $place_density

write_db $::env(FLOW_RESULTS)/5_global_place.odb
write_def $::env(FLOW_RESULTS)/5_global_place.def
