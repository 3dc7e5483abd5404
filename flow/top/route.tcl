source flow/top/corners.tcl
read_db $::env(FLOW_RESULTS)/8_cts.odb
source flow/top/settings.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source flow/common/layout_setup.tcl
source flow/top/clock_reports.tcl
set_dont_use [get_lib_cells */*_ASAP7_75t_SL]
set_wire_rc -clock -layers $clock_wire_layers
set_propagated_clock [all_clocks]
set_routing_layers -signal $route_layers -clock $clock_layers

source flow/top/repair_modes.tcl

# global route
# over the slices only M6 and M7 are open, so overflow there is read before the detailed route
set_global_routing_layer_adjustment $route_layers $route_adjustment
global_route -congestion_report_file $::env(FLOW_REPORTS)/congestion.rpt -verbose

# repair on global routes
# electrical repair stays with placement: on global routes it buffers every net into or over a slice
# against crosstalk, which no limit asks for (some 10,400 buffers), while the routes themselves break
# no slew, load or fanout limit
estimate_parasitics -global_routing
foreach mode {mbist func} {
  read_mode $mode
  repair_timing -setup -setup_margin $setup_margin
}
free_test_inputs
repair_timing -hold -hold_margin $hold_margin
read_mode shift
repair_timing -hold -hold_margin $hold_margin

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

# timing on global routes in functional mode
read_mode func
estimate_parasitics -global_routing
set report $::env(FLOW_REPORTS)/global_route_timing.rpt
report_worst_slack -max > $report
report_tns -max >> $report
report_worst_slack -min >> $report
report_tns -min >> $report
write_clock_levels $::env(FLOW_REPORTS)/global_route_clock_levels.rpt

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

write_db $::env(FLOW_RESULTS)/9_route.odb
