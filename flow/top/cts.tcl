source flow/top/corners.tcl
read_db $::env(FLOW_RESULTS)/7_detail_place.odb
read_lef $::env(CLOCK_LEF)
source flow/top/settings.tcl
read_sdc $::env(FLOW_SDC)
source flow/common/layout_setup.tcl
source flow/top/clock_reports.tcl

# SLVT buffers for the trunk and the trees
# cells whose layout arrives after the database are barred until they are named again
foreach cell [lsort -unique [concat $trunk_buffer $trunk_pad_buffer $clock_buffers]] {
  unset_dont_use [get_lib_cells */$cell]
}
set_wire_rc -clock -layers $clock_wire_layers
set_routing_layers -signal $signal_layers -clock $clock_layers

# slices by column and row
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "spmv_slice"} {
    lappend slices $inst
  }
}
set column_left [lsort -integer -unique [lmap inst $slices {[$inst getBBox] xMin}]]
set lower_top [tcl::mathfunc::min {*}[lmap inst $slices {[$inst getBBox] yMax}]]
set upper_bottom [tcl::mathfunc::max {*}[lmap inst $slices {[$inst getBBox] yMin}]]
set strip_bottom [tcl::mathfunc::max {*}[lmap inst $slices {[$inst getBBox] yMax}]]
set slice_width [[[lindex $slices 0] getBBox] getDX]
set core [$block getCoreArea]

# trunk geometry, in microns
# the root stands where the channel between the rows crosses the middle column channel; each hub stands
# in the column channel between two slice columns, halfway up from the lower to the upper clock pins,
# so that its four branches are equally long
proc microns {value} {
  expr {$value / double($::dbu)}
}
set channel_y [microns [expr {($lower_top + $upper_bottom) / 2}]]
set column_channels {}
for {set column 0} {$column < [llength $column_left] - 1} {incr column} {
  lappend column_channels [microns [expr {([lindex $column_left $column] + $slice_width + [lindex $column_left [expr {$column + 1}]]) / 2}]]
}
set root_x [lindex $column_channels [expr {[llength $column_channels] / 2}]]
set hub_columns [list [lindex $column_channels 0] [lindex $column_channels end]]
set strip_x [microns [expr {([$core xMin] + [$core xMax]) / 2}]]
set strip_y [microns [expr {($strip_bottom + [$core yMax]) / 2}]]

# clock pins of the slices
set slice_pins {}
foreach inst $slices {
  lassign [[$inst findITerm clk] getAvgXY] found pin_x pin_y
  set column [lsearch $column_left [[$inst getBBox] xMin]]
  set row [expr {[[$inst getBBox] yMin] == $upper_bottom ? "upper" : "lower"}]
  lappend slice_pins [list [$inst getName] $column $row [microns $pin_x] [microns $pin_y]]
}
set hub_y [expr {([lindex [lsearch -inline -index 2 $slice_pins lower] 4] + [lindex [lsearch -inline -index 2 $slice_pins upper] 4]) / 2}]

# one trunk buffer before the given loads, at the given place
set trunk_cells {}
proc trunk_buffer {cell name x y loads} {
  set buffer [insert_buffer -buffer_cell $cell -load_pins $loads -location [list $x $y] \
    -buffer_name $name -net_name ${name}_net -load_pins_on_diff_nets]
  lappend ::trunk_cells [get_name $buffer]
  return [get_name $buffer]
}

# strip tap
# every sink of clk but the slices lies in the strip, and the tree builder grows the strip's tree from here
set clock_net [[$block findBTerm clk] getNet]
set strip_sinks {}
foreach pin [$clock_net getITerms] {
  if {![[[$pin getInst] getMaster] isBlock]} {
    lappend strip_sinks [get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]]
  }
}
set strip_tap [trunk_buffer $trunk_buffer clock_strip $strip_x $strip_y $strip_sinks]

# hubs
# each hub drives the clock pins of the upper and the lower pair of slices beside its column channel by
# one buffer each
set hub_inputs [dict create]
set hub_slices [dict create]
foreach hub_x $hub_columns side {west east} {
  set last [expr {[llength $column_left] - 1}]
  set pair [expr {$side eq "west" ? {0 1} : [list [expr {$last - 1}] $last]}]
  foreach row {upper lower} {
    set names {}
    foreach entry $slice_pins {
      lassign $entry name column pin_row
      if {$pin_row eq $row && $column in $pair} {
        lappend names $name
      }
    }
    set hub [trunk_buffer $trunk_buffer clock_hub_${side}_$row $hub_x $hub_y [lmap name $names {get_pins $name/clk}]]
    dict lappend hub_inputs $side [get_pins $hub/A]
    dict set hub_slices $hub $names
  }
}

# root and its branches
# the strip branch runs up the middle column channel with a buffer every trunk spacing
set branches {}
foreach side {west east} {
  lappend branches [get_pins [trunk_buffer $trunk_buffer clock_branch_$side $root_x $channel_y [dict get $hub_inputs $side]]/A]
}
set strip_load [get_pins $strip_tap/A]
set strip_run [expr {$strip_y - $channel_y}]
set steps [expr {int(ceil($strip_run / $trunk_spacing))}]
for {set step [expr {$steps - 1}]} {$step >= 0} {incr step -1} {
  set y [expr {$channel_y + $strip_run * $step / $steps}]
  set strip_load [get_pins [trunk_buffer $trunk_buffer clock_branch_strip_$step $root_x $y $strip_load]/A]
}
lappend branches $strip_load
set root [trunk_buffer $trunk_buffer clock_root $root_x $channel_y $branches]

# run from the corner pin
# clk enters at the southwest corner below a slice, so the first buffer stands at the west end of the
# channel between the rows, and the run east to the root takes a buffer every trunk spacing
set west_x [expr {[microns [$core xMin]] + 2.0}]
set run [expr {$root_x - $west_x}]
set steps [expr {int(ceil($run / $trunk_spacing))}]
set load [get_pins $root/A]
for {set step [expr {$steps - 1}]} {$step >= 0} {incr step -1} {
  set load [get_pins [trunk_buffer $trunk_buffer clock_run_$step [expr {$west_x + $run * $step / $steps}] $channel_y $load]/A]
}

# trunk wires
# the trunk nets take double width and spacing on M6 and M7, which halves their resistance over the long
# runs across the slices
create_ndr -name clock_trunk -width {M6:M7 *2} -spacing {M6:M7 *2}
assign_ndr -ndr clock_trunk -net [$clock_net getName]
foreach cell $trunk_cells {
  assign_ndr -ndr clock_trunk -net [[[[$block findInst $cell] findITerm Y] getNet] getName]
}
detailed_placement

# strip and pclk trees
set strip_net [[[$block findInst $strip_tap] findITerm Y] getNet]
clock_tree_synthesis -clk_nets [list [$strip_net getName] [[[$block findBTerm pclk] getNet] getName]] \
  -max_skew $clock_skew_limit -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_buffer $clock_leaf_buffer -sink_clustering_size $clock_leaf_size \
  -sink_clustering_max_diameter $clock_leaf_diameter -distance_between_buffers $clock_buffer_distance
detailed_placement

# electrical repair
# on placement estimates, since on global routes it buffers every net into or over a slice against
# crosstalk, which no limit asks for; the BIST select is freed here, as its long nets into the lower
# slices are constant under the functional constraints and would keep their slew
source flow/top/repair_modes.tcl
set_dont_use [get_lib_cells */*_ASAP7_75t_SL]
free_test_inputs
estimate_parasitics -placement
repair_electrical
detailed_placement
unset_dont_use [get_lib_cells */$trunk_pad_buffer]

# balance on global routes
# the slice pins must lead the mean of the strip's registers by the slice's own insertion; the strip
# branch is padded until no pin is late, and then each hub whose pins are early. The trunk runs on wide
# M6 and M7, which placement estimates overprice by some 40 ps, so the pads are chosen on global routes
set slice_insertion [lindex [dict get $slice_tree SS] 0]
proc lead {name strip_mean} {
  expr {$strip_mean - $::slice_insertion - [mean [arrival [get_pins $name/clk] SS]]}
}
proc pad {name x y load} {
  global_route -start_incremental
  trunk_buffer $::trunk_pad_buffer $name $x $y $load
  global_route -end_incremental
  estimate_parasitics -global_routing
}

set_propagated_clock [all_clocks]
set_global_routing_layer_adjustment $route_layers $route_adjustment
global_route -congestion_report_file $::env(FLOW_REPORTS)/cts_congestion.rpt
estimate_parasitics -global_routing
set pads 0
while 1 {
  set strip_mean [mean [lmap pair [strip_arrivals SS] {mean $pair}]]
  set leads [lmap entry $slice_pins {lead [lindex $entry 0] $strip_mean}]
  puts [format "strip mean %.1f ps, slice pins lead by %s ps" $strip_mean [lmap value $leads {format %.1f $value}]]
  if {[tcl::mathfunc::min {*}$leads] >= -$balance_tolerance} {
    break
  }
  if {[incr pads] > $pad_limit} {
    error "the strip branch still leads the slices after $pad_limit pads"
  }
  lassign [[$block findInst $strip_tap] getLocation] x y
  pad clock_pad_strip [microns $x] [expr {[microns $y] - 1.0}] [get_pins $strip_tap/A]
}
dict for {hub names} $hub_slices {
  set count 0
  while {[set value [mean [lmap name $names {lead $name $strip_mean}]]] > $balance_tolerance} {
    if {[incr count] > $pad_limit} {
      error "$hub still leads by $value ps after $pad_limit pads"
    }
    lassign [[$block findInst $hub] getLocation] x y
    pad clock_pad_$hub [microns $x] [microns $y] [get_pins $hub/A]
  }
  puts [format "%s leads by %.1f ps after %d pads" $hub $value $count]
}

# clock nets out of repair
# repair buffers nets over the slices, the trunk's among them, so every clock net and cell is held
foreach cell $trunk_cells {
  set_dont_touch $cell
}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {[$net getSigType] eq "CLOCK" || $net eq $clock_net
      || ($driver ne "NULL" && [[$driver getInst] getName] in $trunk_cells)} {
    set_dont_touch [$net getName]
  }
}

# SLVT stays in the trees
set_dont_use [get_lib_cells */*_ASAP7_75t_SL]

# constraints behind the tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# timing repair
global_route -start_incremental
foreach mode {mbist func} {
  read_mode $mode
  repair_timing -setup
}
free_test_inputs
repair_timing -hold -hold_margin $hold_margin
read_mode shift
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
check_placement -verbose

# reports in functional mode on global routes
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
write_clock_levels $::env(FLOW_REPORTS)/cts_clock_levels.rpt
set report $::env(FLOW_REPORTS)/cts_timing.rpt
report_clock_skew -scenes SS > $report
report_clock_skew -hold -scenes FF >> $report
report_worst_slack -max >> $report
report_tns -max >> $report
report_worst_slack -min >> $report
report_tns -min >> $report
report_checks -path_delay max -scenes SS -group_path_count 5 -format end >> $report
report_checks -path_delay min -scenes FF -group_path_count 5 -format end >> $report
report_design_area >> $report

write_db $::env(FLOW_RESULTS)/8_cts.odb
