source flow/top/corners.tcl
read_db $::env(ECO_START_DB)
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

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(FLOW_REPORTS)

# the released start, extracted as it was signed off
foreach corner {SS FF} {
  read_spef -corner $corner $::env(ECO_START_SPEF)
}

# figures of every mode and of the m_axis_tready path
# setup at SS and hold at FF, with the slew, load and fanout violations of both corners
proc mode_figures {stage} {
  set lines {}
  foreach mode {func mbist shift} {
    read_mode $mode
    lappend lines [format "%-6s %-5s setup %8.1f ps TNS %9.1f ps endpoints %4d, hold %7.1f ps TNS %8.1f ps, slew %d cap %d fanout %d" \
      $stage $mode [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
      [failing_endpoints] [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]] \
      [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
  }
  read_mode func
  set path [find_timing_paths -from [get_ports m_axis_tready] -path_delay max -sort_by_slack]
  lappend lines [format "%-6s m_axis_tready setup %8.1f ps to %s" $stage \
    [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  return $lines
}
proc failing_endpoints {} {
  set count 0
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    incr count
  }
  return $count
}
set figures [mode_figures before]
puts [join $figures "\n"]

# the start as it stands: each net's pins, and each cell's place and status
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
set released [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isFiller]} {
    dict set released [$inst getName] [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
}

remove_fillers
global_route -start_incremental

# registers by name without the suffix that synthesis gives the cell; the database escapes brackets
proc db_name {name} {
  string map {[ \\[ ] \\]} $name
}
proc register_key {name} {
  lindex [split [string map {\\ ""} $name] \$] 0
}
set registers [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
    dict set registers [register_key [$inst getName]] $inst
  }
}

# edits that the derived patch calls
set added {}
set new_registers [dict create]
proc eco_net {name} {
  odb::dbNet_create $::block $name
}
proc eco_find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name"
  }
  return $net
}
proc eco_cell {name master} {
  set cell_master [$::db findMaster $master]
  if {$cell_master eq "NULL"} {
    error "no cell $master"
  }
  lappend ::added [odb::dbInst_create $::block $cell_master $name]
}
# a new register is the scan flop of its flop's drive and flavour, on the clock that the patched netlist gives
proc eco_register {name master clock} {
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L)$} $master -> drive flavour]} {
    error "no scan twin for $master of $name"
  }
  eco_cell [db_name $name] SDFHx${drive}_ASAP7_75t_$flavour
  set inst [lindex $::added end]
  dict set ::new_registers $name [list $inst $clock]
  dict set ::registers [register_key $name] $inst
}
proc eco_connect {inst pin net} {
  set cell [$::block findInst [db_name $inst]]
  if {$cell eq "NULL"} {
    error "no cell $inst"
  }
  set term [$cell findITerm $pin]
  if {$term eq "NULL"} {
    error "no pin $pin on $inst"
  }
  $term connect $net
}
# an input port's logic hangs behind its port buffer, which alone loads the port
proc eco_port_net {name} {
  set port [$::block findBTerm $name]
  if {$port eq "NULL"} {
    error "no port $name"
  }
  set net [$port getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set buffer [[lindex $loads 0] getInst]
    if {[string match BUF* [[$buffer getMaster] getName]]} {
      return [[$buffer findITerm Y] getNet]
    }
  }
  return $net
}
proc eco_register_net {name pin} {
  if {![dict exists $::registers $name]} {
    error "no register $name"
  }
  set inst [dict get $::registers $name]
  set term [$inst findITerm $pin]
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "eco1_[$inst getName]_$pin"]
    $term connect $net
  }
  return $net
}
proc eco_pin_net {inst pin} {
  set net [[[$::block findInst [db_name $inst]] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "no net on $inst/$pin"
  }
  return $net
}
proc eco_move_d {name net} {
  set term [[dict get $::registers $name] findITerm D]
  $term disconnect
  $term connect $net
}

source $::env(ECO_PATCH)
puts "cells added by the patch: [llength $added], registers [dict size $new_registers]"

# places
# each new cell starts at the mean of the drivers of its inputs, in rounds, so that a cone grows from the
# released registers and ports that it reads; a register follows its D input alone, so that the stall flag
# is taken beside m_axis_tready and carried to the counters in a cycle of its own. Legalization then
# finds free sites beside them
set located [dict create]
for {set round 0} {$round < 40 && [dict size $located] < [llength $added]} {incr round} {
  foreach inst $added {
    if {[dict exists $located [$inst getName]]} {
      continue
    }
    set xs {}
    set ys {}
    set register [string match SDFH* [[$inst getMaster] getName]]
    foreach term [$inst getITerms] {
      set net [$term getNet]
      set pin [[$term getMTerm] getName]
      if {$net eq "NULL" || ![$term isInputSignal] || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      if {$pin in {CLK SE SI} || ($register && $pin ne "D")} {
        continue
      }
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {![$other isOutputSignal] || [[$peer getMaster] isBlock]} {
          continue
        }
        if {[dict exists $released [$peer getName]] || [dict exists $located [$peer getName]]} {
          lassign [$peer getLocation] x y
          lappend xs $x
          lappend ys $y
        }
      }
      foreach port [$net getBTerms] {
        set box [$port getBBox]
        lappend xs [$box xMin]
        lappend ys [$box yMin]
      }
    }
    if {[llength $xs]} {
      $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
      $inst setPlacementStatus PLACED
      dict set located [$inst getName] 1
    }
  }
}
foreach inst $added {
  if {![dict exists $located [$inst getName]]} {
    error "no place found for [$inst getName]"
  }
}

# legalization with every released cell locked, so that only new cells move
proc lock_released {} {
  foreach name [dict keys $::released] {
    [$::block findInst $name] setPlacementStatus LOCKED
  }
}
proc restore_released {} {
  dict for {name place} $::released {
    [$::block findInst $name] setPlacementStatus [lindex $place 2]
  }
}
proc legalize {} {
  lock_released
  detailed_placement
  restore_released
}
legalize

# clocks
# a new register hangs on the leaf net of the nearest released register that its clock port reaches
# through buffers alone, with no clock gate between, and each leaf takes a few new loads only
proc ungated_root {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$depth < 24} {incr depth} {
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} {
        return [$port getName]
      }
    }
    set driver NULL
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {^(BUF|INV|CKINV|HB)} [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}
set leaves [dict create]
dict for {name entry} $released {
  set inst [$block findInst $name]
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set root [ungated_root $inst]
    if {$root ne ""} {
      dict lappend leaves $root [list [[$inst findITerm CLK] getNet] {*}[$inst getLocation]]
    }
  }
}
set leaf_new_loads 6
set leaf_loads [dict create]
dict for {name entry} $new_registers {
  lassign $entry inst clock
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 0
  foreach leaf [dict get $leaves $clock] {
    lassign $leaf net leaf_x leaf_y
    set taken [expr {[dict exists $leaf_loads [$net getName]] ? [dict get $leaf_loads [$net getName]] : 0}]
    if {$taken >= $leaf_new_loads} {
      continue
    }
    set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf of $clock for $name"
  }
  # the tree's nets are held untouchable by the tree builder, and are held again once joined
  $best setDoNotTouch 0
  [$inst findITerm CLK] connect $best
  $best setDoNotTouch 1
  dict incr leaf_loads [$best getName]
}
set report [open $reports/eco_clock_leaves.rpt w]
dict for {net count} $leaf_loads {
  puts $report [format "%-50s %d new registers" $net $count]
}
close $report

# scan chains
# each chain is followed from its scan input through SI pins, buffers and inverters
proc si_loads {net} {
  set found {}
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    set pin_name [[$pin getMTerm] getName]
    if {$pin_name eq "SI"} {
      lappend found $inst
    } elseif {[$pin isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} {
        lappend found {*}[si_loads $out]
      }
    }
  }
  return $found
}
set chains [dict create]
set chain_of [dict create]
foreach port [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$port getName] -> index]} {
    continue
  }
  set members {}
  set net [$port getNet]
  while {$net ne "NULL"} {
    set next [si_loads $net]
    if {[llength $next] == 0} {
      break
    }
    if {[llength $next] > 1} {
      error "chain $index forks after [llength $members] flops"
    }
    set flop [lindex $next 0]
    lappend members $flop
    dict set chain_of [$flop getName] $index
    set net [[$flop findITerm QN] getNet]
  }
  # the slices' chains pass the top's ports straight to the slice pins
  if {[llength $members]} {
    dict set chains $index $members
  }
}
set chain_lengths [dict create]
dict for {index members} $chains {
  dict set chain_lengths $index [llength $members]
}

# the clock port of a chain's first flop, through buffers and clock gates alike
proc clock_port {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$depth < 24} {incr depth} {
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} {
        return [$port getName]
      }
    }
    set driver NULL
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set input NULL
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL" && [[$pin getMTerm] getName] in {A CLK}} {
        set input $pin
      }
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  error "no clock port found for [$flop getName]"
}
set chain_clock [dict create]
dict for {index members} $chains {
  dict set chain_clock $index [clock_port [lindex $members 0]]
}

# a new register goes into a chain of its own clock that has room, just ahead of the nearest released
# flop there; several ahead of one flop follow each other, the nearest last
set ahead [dict create]
dict for {name entry} $new_registers {
  lassign $entry inst clock
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 0
  dict for {index members} $chains {
    if {[dict get $chain_clock $index] ne $clock || [dict get $chain_lengths $index] >= $scan_chain_limit} {
      continue
    }
    foreach flop $members {
      lassign [$flop getLocation] flop_x flop_y
      set distance [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $flop
        set best_index $index
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "no chain of $clock has room for $name"
  }
  dict lappend ahead [$best getName] [list $inst $best_distance]
  dict incr chain_lengths $best_index
}
dict for {name waiting} $ahead {
  set target [$block findInst $name]
  set order [lsort -real -decreasing -index 1 $waiting]
  set net [[$target findITerm SI] getNet]
  set enable [[$target findITerm SE] getNet]
  [$target findITerm SI] disconnect
  foreach entry $order {
    set flop [lindex $entry 0]
    [$flop findITerm SI] connect $net
    [$flop findITerm SE] connect $enable
    set net [eco_register_net [register_key [$flop getName]] QN]
  }
  [$target findITerm SI] connect $net
}
set report [open $reports/eco_scan_chains.rpt w]
puts $report [format "%-6s %-6s %6s %6s" chain clock before after]
dict for {index members} $chains {
  puts $report [format "%-6s %-6s %6d %6d" $index [dict get $chain_clock $index] [llength $members] \
    [dict get $chain_lengths $index]]
}
close $report
global_connect
legalize
write_db $::env(FLOW_RESULTS)/eco_edit.odb

# repair
# only new cells are sized and buffers are added; released cells keep their masters, so they are held
# untouchable for the repair and freed again before the database is written
# hold keeps the released stage's margin, and the stream outputs their hold past the reference
# repair shifts neighbours of the cells that it places unless they are locked, so released cells stay
# locked throughout
# nets that the ECO left as they were are held too, so that repair buffers only what the ECO changed
dict for {name entry} $released {
  [$block findInst $name] setDoNotTouch 1
}
set held_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net isDoNotTouch]} {
    continue
  }
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [net_pins $net]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
puts "repair holds [dict size $released] cells and [llength $held_nets] nets"
lock_released
# released cells are checked after each repair, since a repair that moved one would be hard to trace later
proc released_unchanged {step} {
  set changed {}
  dict for {name entry} $::released {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
      lappend changed "$name removed"
    } elseif {[$inst getLocation] ne [lindex $entry 0]} {
      lappend changed "$name moved"
    }
  }
  if {[llength $changed]} {
    error "released cells changed by $step: [lrange $changed 0 9]"
  }
}
free_test_inputs
repair_electrical
released_unchanged design
# the new counters' carry chains were mapped for the whole netlist's estimate, and at the ECO's places
# they need sizing that the default weighing of area against slack declines
set_opt_config -area_per_period 30
foreach mode {mbist func} {
  read_mode $mode
  repair_timing -setup -setup_margin $setup_margin
  released_unchanged setup_$mode
}
report_checks -path_delay max -scenes SS -group_path_count 5 -format full_clock_expanded -fields {cap slew fanout} \
  > $reports/eco_repair_paths.rpt
free_test_inputs
set stream_output_hold 60
set stream_outputs [get_ports -filter "direction == output" {m_axis_* s_axis_tready}]
set_output_delay {*}[at_mean_arrival clk] -min [expr {-$stream_output_hold}] $stream_outputs
repair_timing -hold -hold_margin $eco_hold_margin
released_unchanged hold
read_mode shift
repair_timing -hold -hold_margin $eco_hold_margin
released_unchanged shift
dict for {name entry} $released {
  [$block findInst $name] setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
released_unchanged untouch
legalize
released_unchanged legalize
check_placement -verbose

# no released cell may have moved or changed
set moved {}
set resized {}
dict for {name place} $released {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend moved "$name removed"
  } elseif {[$inst getLocation] ne [lindex $place 0] || [$inst getOrient] ne [lindex $place 1]} {
    lappend moved $name
  }
}
if {[llength $moved]} {
  error "released cells moved or removed: [lrange $moved 0 19]"
}

# nets whose pins changed or moved lose their wires, so that the router routes them again
set rerouted {}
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
  lappend rerouted $name
}
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
puts "nets routed again: [llength $rerouted]"

# incremental detailed route
# where the router finds a pin that it cannot reach, the nets that it names lose their wires as well and
# the route runs again
lassign [split $route_layers -] bottom_layer top_layer
set named {}
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer $bottom_layer \
      -top_routing_layer $top_layer} message]} {
    break
  }
  if {$attempt == 3} {
    error "detailed routing failed three times: $message"
  }
  set nets {}
  foreach word [regexp -all -inline {\S+} $message] {
    set net [$block findNet [string trim $word ".,:;'\""]]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend nets $net
    }
  }
  if {![llength $nets]} {
    error "detailed routing failed and named no net: $message"
  }
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    lappend named [$net getName]
  }
  puts "detailed routing stopped ($message); routing again with [llength $nets] more nets"
}
set violations 0
set drc [open $reports/eco_drc.rpt]
foreach line [split [read $drc] "\n"] {
  if {[string match "violation type*" $line]} {
    incr violations
  }
}
close $drc
if {$violations > 0} {
  error "the router left $violations violations after the ECO"
}
set antennas [check_antennas -report_file $reports/eco_antennas.rpt]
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

# the change against the start
set new_cells {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isFiller] && ![dict exists $released [$inst getName]]} {
    lappend new_cells $inst
  }
}
set strip_bottom [expr {[[$block getCoreArea] yMax] - round($strip_rows * $row_height * $dbu)}]
set outside 0
set added_names [lmap inst $added {$inst getName}]
set report [open $reports/eco_cells.rpt w]
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  if {$y < $strip_bottom && [$inst getName] in $added_names} {
    incr outside
  }
  puts $report [format "%-48s %-24s %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
close $report
if {$outside} {
  error "$outside new cells stand outside the north strip"
}

# extracted timing after the ECO, with the cuts' resistance that the released extraction used
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(FLOW_RESULTS)/final.spef
foreach corner {SS FF} {
  read_spef -corner $corner $::env(FLOW_RESULTS)/final.spef
}
set figures [concat $figures [mode_figures after]]
set report [open $reports/eco.rpt w]
puts $report "cells added [llength $new_cells], of them from the patch [llength $added]"
puts $report "nets routed again [llength $rerouted], of them named by the router [llength $named]"
puts $report [join $figures "\n"]
close $report
puts [join $figures "\n"]

# reports in functional mode
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set report $reports/route_timing.rpt
report_worst_slack -max > $report
report_tns -max >> $report
report_worst_slack -min >> $report
report_tns -min >> $report
report_checks -path_delay max -scenes SS -group_path_count 10 -format end >> $report
report_checks -path_delay min -scenes FF -group_path_count 10 -format end >> $report
report_checks -path_delay max -scenes SS -format full_clock_expanded -fields {cap slew fanout} \
  > $reports/route_paths.rpt
report_checks -path_delay max -scenes SS -from [get_ports m_axis_tready] -format full_clock_expanded \
  -fields {cap slew fanout} >> $reports/route_paths.rpt
report_checks -path_delay min -scenes FF -format full_clock_expanded -fields {cap slew fanout} \
  >> $reports/route_paths.rpt
write_clock_levels $reports/route_clock_levels.rpt
set utilization_report $reports/route_strip_utilization.rpt
source flow/top/strip_utilization.tcl
