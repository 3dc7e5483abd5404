source flow/common/libraries.tcl
read_db $::env(FLOW_RESULTS)/7_detail_place.odb
source flow/top/settings.tcl
read_sdc $::env(FLOW_SDC)
source flow/common/layout_setup.tcl

# global route of the placed top with the routing stage's layers and adjustment, so that a floorplan
# change can be judged before the clock tree
set_routing_layers -signal $route_layers -clock $clock_layers
set_global_routing_layer_adjustment $route_layers $route_adjustment
global_route -congestion_report_file $::env(FLOW_REPORTS)/place_congestion.rpt -verbose -allow_congestion
