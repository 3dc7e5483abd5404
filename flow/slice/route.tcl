source flow/slice/corners.tcl
read_db $::env(FLOW_RESULTS)/8_cts.odb
source flow/slice/settings.tcl
set ::clock_tree_built 1
read_sdc constraints/spmv_slice.func.sdc
source flow/common/layout_setup.tcl
set_dont_use [get_lib_cells */*_ASAP7_75t_SL]
set_wire_rc -clock -layer $clock_wire_layer
set_propagated_clock [all_clocks]
set_routing_layers -signal $route_layers -clock $clock_layers

# repair covers every mode at once, as after the tree
unset_case_analysis [get_ports {scan_en test_mode}]
unset_case_analysis [get_pins -hierarchical *bist_en_q*/QN]

# global route
set_global_routing_layer_adjustment $route_layers $route_adjustment
global_route -congestion_report_file $::env(FLOW_REPORTS)/congestion.rpt -verbose

# repair on global routes
estimate_parasitics -global_routing
repair_design
repair_timing -setup
unset_dont_use [get_lib_cells $hold_delay_cells]
repair_timing -hold -hold_margin $hold_margin
set_dont_use [get_lib_cells $hold_delay_cells]

# port buffers
# setup repair can take out a port's buffer and leave some of its loads on the port net, so every input
# that reaches more than its own buffer gets a buffer again
set block [ord::get_db_block]
foreach port [all_inputs -no_clocks] {
  set net [[$block findBTerm [get_full_name $port]] getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    continue
  }
  insert_buffer -buffer_cell $port_buffer -net [$net getName] -buffer_name port_buffer -net_name port_net
  puts "buffered port [$net getName]"
}

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(FLOW_REPORTS)/congestion_repaired.rpt

# timing on global routes
estimate_parasitics -global_routing
report_worst_slack -max > $::env(FLOW_REPORTS)/global_route_timing.rpt
report_tns -max >> $::env(FLOW_REPORTS)/global_route_timing.rpt
report_worst_slack -min >> $::env(FLOW_REPORTS)/global_route_timing.rpt
report_tns -min >> $::env(FLOW_REPORTS)/global_route_timing.rpt

# detailed route
lassign [split $route_layers -] bottom_layer top_layer
detailed_route -output_drc $::env(FLOW_REPORTS)/route_drc.rpt \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer

set violations 0
set drc [open $::env(FLOW_REPORTS)/route_drc.rpt]
foreach line [split [read $drc] "\n"] {
  if {[string match "violation type*" $line]} {
    incr violations
  }
}
close $drc
if {$violations > 0} {
  error "the router left $violations violations"
}

# routed checkpoint for the ECO stage
write_db $::env(FLOW_RESULTS)/9_route.odb
