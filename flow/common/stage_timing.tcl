source flow/common/libraries.tcl
read_liberty $::env(CLOCK_LIBS_SS)
read_lef $::env(CLOCK_LEF)
read_db $::env(STAGE_DB)
source $::env(FLOW_SETTINGS)
set clock_built [expr {$::env(STAGE_PARASITICS) eq "global_routing"}]
if {$clock_built} {
  set ::clock_tree_built 1
}
read_sdc $::env(FLOW_SDC_PREFIX).func.sdc
source flow/common/layout_setup.tcl

# parasitics of the stage
# a placed database is timed with ideal clocks on placement estimates; a database with its tree is
# routed globally here and timed on those routes with the tree propagated
if {$clock_built} {
  set_propagated_clock [all_clocks]
  if {[info exists clock_wire_layers]} {
    set_wire_rc -clock -layers $clock_wire_layers
  } else {
    set_wire_rc -clock -layer $clock_wire_layer
  }
  set_routing_layers -signal $route_layers -clock $clock_layers
  set_global_routing_layer_adjustment $route_layers $route_adjustment
  global_route
}
estimate_parasitics -$::env(STAGE_PARASITICS)

# setup at SS, failing endpoints and the SLVT share of the logic
set failing 0
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
  incr failing
}
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
puts [format "stage %s period %s ps: wns %.1f ps, tns %.1f ps, failing endpoints %d, slvt %d of %d cells (%.1f%%)" \
  $::env(STAGE_DB) $core_period [sta::time_sta_ui [sta::worst_slack_cmd max]] \
  [sta::time_sta_ui [sta::total_negative_slack_cmd max]] $failing $slvt $cells [expr {100.0 * $slvt / $cells}]]

# worst endpoints with their startpoints
foreach path_end [find_timing_paths -path_delay max -group_path_count 8 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  puts [format "path %.1f ps %s -> %s" [get_property $path_end slack] \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}
