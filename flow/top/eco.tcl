source flow/top/corners.tcl
read_db $::env(FLOW_RESULTS)/9_route.odb
source flow/top/settings.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source flow/common/layout_setup.tcl
source flow/top/clock_reports.tcl
source flow/top/repair_modes.tcl
set_dont_use [get_lib_cells */*_ASAP7_75t_SL]
set_wire_rc -clock -layers $clock_wire_layers
set_propagated_clock [all_clocks]
set_routing_layers -signal $route_layers -clock $clock_layers

# extracted parasitics, one view a corner
foreach corner {SS FF} {
  read_spef -corner $corner $::env(FLOW_RESULTS)/9_route.spef
}

# figures of every mode
# setup at SS and hold at FF, with the slew, load and fanout violations of both corners
proc mode_figures {stage} {
  set lines {}
  foreach mode {func mbist shift} {
    read_mode $mode
    lappend lines [format "%-6s %-5s setup %8.1f ps TNS %9.1f ps, hold %7.1f ps TNS %8.1f ps, slew %d cap %d fanout %d" \
      $stage $mode [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
      [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]] \
      [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
  }
  return $lines
}
set figures [mode_figures before]

# layout before the ECO
# a net whose pins change or move loses its wires, so that the router routes it again
set block [ord::get_db_block]
proc net_pins {net} {
  set pins {}
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    lappend pins [list [$inst getName] [[$pin getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] \
      [$inst getOrient]]
  }
  foreach pin [$net getBTerms] {
    lappend pins [$pin getName]
  }
  lsort $pins
}
set before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before [$net getName] [net_pins $net]
  }
}

# repair
# hold keeps 6 ps in hand on extracted parasitics, because flat timing reads hold at the slices some
# 4 to 6 ps worse than their views do
global_route -start_incremental
free_test_inputs
repair_electrical
foreach mode {mbist func} {
  read_mode $mode
  repair_timing -setup -setup_margin $setup_margin
}
free_test_inputs

# stream outputs
# the port budgets count from the mean clock arrival at the top's own registers, and a reading against the
# mean over every register, the slices' included, sits 22 ps later at FF (342.1 against 320.2 ps on the
# release 1.0 build, 343.6 against 321.9 ps on release 1.1); the stream outputs are held 60 ps past the
# reference, beyond that spread, out of their 555 ps budget
set stream_output_hold 60
set stream_outputs [get_ports -filter "direction == output" {m_axis_* s_axis_tready}]
set_output_delay {*}[at_mean_arrival clk] -min [expr {-$stream_output_hold}] $stream_outputs
repair_timing -hold -hold_margin $eco_hold_margin
read_mode shift
repair_timing -hold -hold_margin $eco_hold_margin
detailed_placement
check_placement -verbose

set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [net_pins $net]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr touched
}
global_route -end_incremental -congestion_report_file $::env(FLOW_REPORTS)/eco_congestion.rpt
puts "nets routed again: $touched"

# incremental detailed route
if {$touched > 0} {
  lassign [split $route_layers -] bottom_layer top_layer
  detailed_route -output_drc $::env(FLOW_REPORTS)/eco_drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
  set violations 0
  set drc [open $::env(FLOW_REPORTS)/eco_drc.rpt]
  foreach line [split [read $drc] "\n"] {
    if {[string match "violation type*" $line]} {
      incr violations
    }
  }
  close $drc
  if {$violations > 0} {
    error "the router left $violations violations after the ECO"
  }
}

# antennas
# the kit's technology LEF has no antenna rules and the library no diode, so the check only guards
# against a later LEF that has them
set antennas [check_antennas -report_file $::env(FLOW_REPORTS)/eco_antennas.rpt]
if {$antennas > 0} {
  error "$antennas nets break the antenna rules"
}

# fill
filler_placement $filler_masters
global_connect
check_placement -verbose

# the database and DEF are written before extraction, which would drop the router's patches
write_db $::env(FLOW_RESULTS)/final.odb
write_def $::env(FLOW_RESULTS)/final.def
write_verilog $::env(FLOW_RESULTS)/final.v

# extracted timing after the ECO
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(FLOW_RESULTS)/final.spef
foreach corner {SS FF} {
  read_spef -corner $corner $::env(FLOW_RESULTS)/final.spef
}
set figures [concat $figures [mode_figures after]]
set report [open $::env(FLOW_REPORTS)/eco.rpt w]
puts $report "nets routed again $touched"
puts $report [join $figures "\n"]
close $report

# reports in functional mode
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set report $::env(FLOW_REPORTS)/route_timing.rpt
set summary [open $report w]
puts $summary "nets routed again by the ECO $touched"
close $summary
report_worst_slack -max >> $report
report_tns -max >> $report
report_worst_slack -min >> $report
report_tns -min >> $report
report_clock_skew -scenes SS >> $report
report_clock_skew -hold -scenes FF >> $report
report_checks -path_delay max -scenes SS -group_path_count 10 -format end >> $report
report_checks -path_delay min -scenes FF -group_path_count 10 -format end >> $report
report_checks -path_delay max -scenes SS -format full_clock_expanded -fields {cap slew fanout} \
  > $::env(FLOW_REPORTS)/route_paths.rpt
report_checks -path_delay min -scenes FF -format full_clock_expanded -fields {cap slew fanout} \
  >> $::env(FLOW_REPORTS)/route_paths.rpt
write_clock_levels $::env(FLOW_REPORTS)/route_clock_levels.rpt
set utilization_report $::env(FLOW_REPORTS)/route_strip_utilization.rpt
source flow/top/strip_utilization.tcl
