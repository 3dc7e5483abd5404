source flow/slice/corners.tcl
read_db $::env(FLOW_RESULTS)/7_detail_place.odb
read_lef $::env(CLOCK_LEF)
source flow/slice/settings.tcl
read_sdc constraints/spmv_slice.func.sdc
source flow/common/layout_setup.tcl

# SLVT buffers for the tree
# cells whose layout arrives after the database are barred until they are named again
foreach cell [concat $clock_buffers $sram_clock_buffer] {
  unset_dont_use [get_lib_cells */$cell]
}
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers

# SRAM clock pins off the tree
# the tree builder would give the macros a tree of their own, clocked well before the registers, so
# their clock pins are taken off clk here and hung on the register tree once it stands
set block [ord::get_db_block]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams $inst
    [$inst findITerm clk] disconnect
  }
}

clock_tree_synthesis -max_skew $clock_skew_limit -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_buffer $clock_leaf_buffer -sink_clustering_size $clock_leaf_size \
  -sink_clustering_max_diameter $clock_leaf_diameter -distance_between_buffers $clock_buffer_distance

# SRAM clock pins on the register tree
# each macro gets a buffer of its own at its clock pin, driven from the net one level above the leaf of
# its nearest register, because the pin's 25 fF on a leaf would clock the macro and that leaf's
# registers late
proc on_register_tree {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 1
}
set dbu [$block getDbUnitsPerMicron]
foreach inst $srams {
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set leaf ""
  set best_distance 1e12
  foreach flop [$block getInsts] {
    if {![string match SDFH* [[$flop getMaster] getName]]} {
      continue
    }
    lassign [$flop getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    set clock_net [[$flop findITerm CLK] getNet]
    if {$distance < $best_distance && [on_register_tree $clock_net]} {
      set leaf $clock_net
      set best_distance $distance
    }
  }
  set parent [[[[$leaf getFirstOutput] getInst] findITerm A] getNet]
  $pin connect $parent
  set box [$inst getBBox]
  set side [expr {$pin_x > ([$box xMin] + [$box xMax]) / 2 ? 1 : -1}]
  set x [expr {($pin_x + $side * ($macro_halo + 1.0) * $dbu) / double($dbu)}]
  set y [expr {$pin_y / double($dbu) - 1.0}]
  insert_buffer -buffer_cell $sram_clock_buffer -load_pins [get_pins [$inst getName]/clk] \
    -location [list $x $y] -buffer_name [$inst getName]_clock -net_name [$inst getName]_clock
  puts "[$inst getName] clk under [$parent getName]"
}

# SLVT only in the tree
# repair and hold buffers keep to RVT and LVT, so the SLVT share stays that of the tree buffers
set_dont_use [get_lib_cells */*_ASAP7_75t_SL]

# constraints behind the tree
# the port budgets count from the mean clock arrival at the registers, which the constraints find
# once the tree is built
set ::clock_tree_built 1
read_sdc constraints/spmv_slice.func.sdc
set_propagated_clock [all_clocks]

# repair covers every mode at once
# scan_en, test_mode and the BIST select are freed from their case analysis, so that shift paths and
# the BIST paths into the SRAMs get their hold repaired too
unset_case_analysis [get_ports {scan_en test_mode}]
unset_case_analysis [get_pins -hierarchical *bist_en_q*/QN]
estimate_parasitics -placement
repair_design
repair_timing -setup
unset_dont_use [get_lib_cells $hold_delay_cells]
repair_timing -hold -hold_margin $hold_margin
set_dont_use [get_lib_cells $hold_delay_cells]

detailed_placement
check_placement -verbose

# reports in functional mode
read_sdc constraints/spmv_slice.func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set report $::env(FLOW_REPORTS)/cts_timing.rpt
report_clock_latency -scenes SS > $report
report_clock_latency -scenes FF >> $report
report_clock_skew -scenes SS >> $report
report_clock_skew -hold -scenes FF >> $report
report_worst_slack -max >> $report
report_tns -max >> $report
report_worst_slack -min >> $report
report_tns -min >> $report
report_checks -path_delay max -scenes SS -group_path_count 5 -format end >> $report
report_checks -path_delay min -scenes FF -group_path_count 5 -format end >> $report
report_design_area >> $report

write_db $::env(FLOW_RESULTS)/8_cts.odb
