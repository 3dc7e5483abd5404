source flow/slice/corners.tcl
read_db $::env(FLOW_RESULTS)/9_route.odb
source flow/slice/settings.tcl
set ::clock_tree_built 1
read_sdc constraints/spmv_slice.func.sdc
source flow/common/layout_setup.tcl
set_dont_use [get_lib_cells */*_ASAP7_75t_SL]
set_wire_rc -clock -layer $clock_wire_layer
set_propagated_clock [all_clocks]
set_routing_layers -signal $route_layers -clock $clock_layers

remove_fillers
set block [ord::get_db_block]
set report [open $::env(FLOW_REPORTS)/eco.rpt w]
proc slack {kind} {
  sta::time_sta_ui [sta::worst_slack_cmd $kind]
}
proc electrical_violations {} {
  expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}
}
proc summary {report label} {
  puts $report [format "%-12s setup %8.2f ps  tns %8.2f ps  hold %8.2f ps  slew %d  cap %d  fanout %d  antennas %d" \
    $label [slack max] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] [slack min] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count] \
    [check_antennas]]
  flush $report
}

# extracted parasitics per corner
# nets that the repair changes are estimated from their global routes, all others keep the extraction;
# the kit has one set of extraction rules, so both corners read the same file
estimate_parasitics -global_routing
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(FLOW_RESULTS)/9_route.spef
foreach corner {SS FF} {
  read_spef -corner $corner $::env(FLOW_RESULTS)/9_route.spef
}
summary $report "routed func"

# repair covers every mode at once, as after the tree
unset_case_analysis [get_ports {scan_en test_mode}]
unset_case_analysis [get_pins -hierarchical *bist_en_q*/QN]
summary $report "routed all"

# cells and connections before the repair
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set nets_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set nets_before [$net getName] [net_pins $net]
  }
}

# repair
# routed cells stay where they are; setup repair keeps the port buffers, which the inputs need
global_route -start_incremental

# each repair runs only where something is left, because hold repair pads ends that already meet its
# margin and would grow a clean layout on every pass
if {[electrical_violations] > 0} {
  repair_design
}
if {[slack max] < 0.0} {
  repair_timing -setup -skip_cell_moves -skip_buffer_removal
}
if {[slack min] < $hold_margin} {
  unset_dont_use [get_lib_cells $hold_delay_cells]
  repair_timing -hold -hold_margin $hold_margin
  set_dont_use [get_lib_cells $hold_delay_cells]
}

# new and resized cells are legalized around the unchanged ones, which stay locked meanwhile
set changed_cells 0
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
    incr changed_cells
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
if {$changed_cells > 0} {
  detailed_placement
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# touched nets lose their wires
set touched {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set pins [net_pins $net]
  set moved [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins}]
  # repair strips the wires of every net it tries, also where it takes the change back
  if {[$net getWire] eq "NULL" && [llength $pins] > 1} {
    set moved 1
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set cell [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $cells_before [$inst getName]] || [dict get $cells_before [$inst getName]] ne $cell} {
      set moved 1
    }
  }
  if {$moved} {
    lappend touched $net
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental
puts $report "changed cells $changed_cells, rerouted nets [llength $touched]"

# incremental detailed route
# with nothing changed the routed database passes on as it is
set violations 0
if {[llength $touched] > 0} {
  lassign [split $route_layers -] bottom_layer top_layer
  detailed_route -output_drc $::env(FLOW_REPORTS)/eco_drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
  set drc [open $::env(FLOW_REPORTS)/eco_drc.rpt]
  foreach line [split [read $drc] "\n"] {
    if {[string match "violation type*" $line]} {
      incr violations
    }
  }
  close $drc
}
puts $report "router violations $violations"
if {$violations > 0} {
  close $report
  error "the router left $violations violations after the ECO"
}
set antennas [check_antennas]
if {$antennas > 0} {
  close $report
  error "$antennas nets break the antenna rules after the ECO"
}

# fill
filler_placement $filler_masters
global_connect
check_placement -verbose

# the database and DEF are written before extraction, which would drop the router's patches
write_db $::env(FLOW_RESULTS)/final.odb
write_def $::env(FLOW_RESULTS)/final.def
write_verilog $::env(FLOW_RESULTS)/final.v

# extracted timing in functional mode
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(FLOW_RESULTS)/final.spef
foreach corner {SS FF} {
  read_spef -corner $corner $::env(FLOW_RESULTS)/final.spef
}
summary $report "final all"
read_sdc constraints/spmv_slice.func.sdc
set_propagated_clock [all_clocks]
summary $report "final func"
close $report

# reports
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![$master isFiller]} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * [$box dy] / double($dbu * $dbu)}]
}
set report $::env(FLOW_REPORTS)/final_timing.rpt
set summary [open $report w]
puts $summary [format "cell area %.1f um2" $cell_area]
puts $summary [format "row area %.1f um2" $row_area]
puts $summary [format "utilization %.1f %%" [expr {100.0 * $cell_area / $row_area}]]
puts $summary "router violations $violations"
close $summary
report_worst_slack -max >> $report
report_tns -max >> $report
report_worst_slack -min >> $report
report_tns -min >> $report
report_clock_latency -scenes SS >> $report
report_clock_latency -scenes FF >> $report
report_clock_skew -scenes SS >> $report
report_clock_skew -hold -scenes FF >> $report
report_checks -path_delay max -scenes SS -group_path_count 10 -format end >> $report
report_checks -path_delay min -scenes FF -group_path_count 10 -format end >> $report
report_checks -path_delay max -scenes SS -format full_clock_expanded -fields {cap slew fanout} \
  > $::env(FLOW_REPORTS)/final_paths.rpt
report_checks -path_delay min -scenes FF -format full_clock_expanded -fields {cap slew fanout} \
  >> $::env(FLOW_REPORTS)/final_paths.rpt
