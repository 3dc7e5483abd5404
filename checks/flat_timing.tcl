set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set results [open $::env(CHECK_RESULTS) w]

proc result {args} {
  puts $::results [join $args \t]
  flush $::results
}

# a missing top SPEF still lets the session report, but the result fails
foreach name {TOP_NETLIST SLICE_NETLIST SLICE_SPEF TOP_SPEF CHECK_SDC} {
  if {![file exists $::env($name)]} {
    result missing $::env($name)
    if {$name ne "TOP_SPEF"} {
      close $results
      exit 1
    }
  }
}
result netlist $::env(TOP_NETLIST)

# libraries and netlists
foreach library $::env(CHECK_LIBS) {
  read_liberty $library
}
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design spmv_engine

set slices [get_cells -filter "ref_name == spmv_slice" u_slice*]
result slices [llength $slices]

# parasitics, the top's own and each slice copy's
if {[file exists $::env(TOP_SPEF)]} {
  read_spef $::env(TOP_SPEF)
  result spef_top $::env(TOP_SPEF)
}
foreach slice $slices {
  read_spef -path [get_full_name $slice] $::env(SLICE_SPEF)
}
result spef_slices [llength $slices]

# constraints of the mode and corner, with the top's own clock reference
read_sdc $::env(CHECK_SDC)
result constraints $::env(CHECK_SDC)
if {[info exists ::env(CHECK_EXTRA_SDC)] && $::env(CHECK_EXTRA_SDC) ne ""} {
  read_sdc $::env(CHECK_EXTRA_SDC)
}
set_propagated_clock [all_clocks]
result grade $::env(CORE_PERIOD_PS) [get_property [get_clocks clk] period]

# analysis as the sign-off sets it
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# setup at the slow corner, hold at both
if {$corner eq "SS"} {
  result setup_wns [sta::worst_slack -max]
  result setup_tns [sta::total_negative_slack -max]
  with_output_to_variable path { report_checks -path_delay max -format end -group_path_count 5 }
  puts $path
}
result hold_wns [sta::worst_slack -min]
result hold_tns [sta::total_negative_slack -min]
with_output_to_variable path { report_checks -path_delay min -format end -group_path_count 5 }
puts $path
with_output_to_variable path { report_checks -path_delay min -format full_clock_expanded -digits 2 }
puts $path

# hold of the stream outputs under three readings of the clock reference: the mean arrival over every
# register of the flat design, over the top's own registers, and over the port registers; the session
# times them against the top's reference pin, and moving the reference later by d lowers hold by d
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq ""} {
    return ""
  }
  expr {($early + $late) / 2.0}
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

# reference pin of the constraints
set file [open $::env(CHECK_SDC)]
set text [read $file]
close $file
if {[regexp -- {-clock clk -reference_pin \[get_pins \{([^\}]+)\}\]} $text -> reference_name]} {
  set reference [arrival [get_pins $reference_name]]
  result reference $reference_name $reference
}

# port registers, with a path to or from a stream port
set port_cells {}
set stream_inputs [get_ports -filter "direction == input" {s_axis_* m_axis_*}]
set stream_outputs [get_ports -filter "direction == output" {s_axis_* m_axis_*}]
foreach cell [concat [get_fanout -from $stream_inputs -endpoints_only -only_cells -flat] \
    [get_fanin -to $stream_outputs -startpoints_only -only_cells -flat]] {
  dict set port_cells [get_full_name $cell] 1
}

set readings {all {} top {} port {}}
set unclocked 0
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} continue
  set time [arrival $pin]
  if {$time eq ""} {
    incr unclocked
    continue
  }
  set name [get_full_name $cell]
  dict lappend readings all $time
  if {![string match u_slice*/* $name]} {
    dict lappend readings top $time
  }
  if {[dict exists $port_cells $name]} {
    dict lappend readings port $time
  }
}
result unclocked_registers $unclocked
dict for {reading times} $readings {
  if {[llength $times]} {
    result reading $reading [mean $times] [llength $times]
  }
}

# worst hold of the stream outputs as timed
set worst ""
foreach port $stream_outputs {
  set slack [get_property $port slack_min]
  if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
    set worst $slack
    set worst_port [get_full_name $port]
  }
}
if {$worst ne ""} {
  result output_hold $worst $worst_port [llength $stream_outputs]
}

# clock arrival at every flop of clk from the corner pin, with the late derate
# skew is taken as the spread of these late arrivals, so the derate does not count twice against it
if {$corner eq "SS" && $mode eq "func"} {
  set latest -1e9
  set earliest 1e9
  set count 0
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro]} continue
    set master [get_property $cell ref_name]
    if {[string match ICG* $master]} continue
    set late [get_property $pin arrival_max_rise]
    if {$late eq ""} {
      result clock_unreached [get_full_name $pin]
      continue
    }
    incr count
    if {$late > $latest} {
      set latest $late
      set latest_pin [get_full_name $pin]
    }
    if {$late < $earliest} {
      set earliest $late
      set earliest_pin [get_full_name $pin]
    }
  }
  result clock_sinks $count
  if {$count} {
    result insertion_max $latest $latest_pin
    result insertion_min $earliest $earliest_pin
  }
}

result done
close $results
