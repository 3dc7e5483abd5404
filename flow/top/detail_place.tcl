source flow/common/libraries.tcl
read_db $::env(FLOW_RESULTS)/6_stitch.odb
source flow/top/settings.tcl
read_sdc $::env(FLOW_SDC)
source flow/common/layout_setup.tcl
set_routing_layers -signal $signal_layers -clock $signal_layers
estimate_parasitics -placement

# regions
# they have grouped the blocks in global placement and are dropped now, so that repair and clock
# buffers can stand beside the registers that they drive and not only in the channels
set block [ord::get_db_block]
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# port buffers and electrical repair
# case analysis holds scan_en and test_mode, which keeps their nets out of buffering and repair, so the
# hold is lifted for both steps and set back as the functional constraints have it
unset_case_analysis [get_ports {scan_en test_mode}]
buffer_ports
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]

# setup repair
repair_timing -setup

detailed_placement
improve_placement
check_placement -verbose

estimate_parasitics -placement
source flow/common/place_reports.tcl

set utilization_report $::env(FLOW_REPORTS)/strip_utilization.rpt
source flow/top/strip_utilization.tcl

write_db $::env(FLOW_RESULTS)/7_detail_place.odb
write_def $::env(FLOW_RESULTS)/7_detail_place.def
write_verilog $::env(FLOW_RESULTS)/7_detail_place.v
