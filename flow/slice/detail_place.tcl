source flow/common/libraries.tcl
read_db $::env(FLOW_RESULTS)/6_stitch.odb
source flow/slice/settings.tcl
read_sdc constraints/spmv_slice.func.sdc
source flow/common/layout_setup.tcl
set_routing_layers -signal $signal_layers -clock $signal_layers
estimate_parasitics -placement

# port buffers, electrical and setup repair
# case analysis holds scan_en and test_mode, which keeps their nets out of buffering and repair, so the
# hold is lifted for both steps and set back as the functional constraints have it
unset_case_analysis [get_ports {scan_en test_mode}]
buffer_ports
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup

detailed_placement
improve_placement
check_placement -verbose

estimate_parasitics -placement
source flow/common/place_reports.tcl

write_db $::env(FLOW_RESULTS)/7_detail_place.odb
write_def $::env(FLOW_RESULTS)/7_detail_place.def
write_verilog $::env(FLOW_RESULTS)/7_detail_place.v
