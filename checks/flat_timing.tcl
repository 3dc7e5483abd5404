set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set results [open $::env(CHECK_RESULTS) w]

proc result {args} {
  puts $::results [join $args \t]
  flush $::results
}

# a missing top SPEF still lets the session report, but the result fails
foreach name {TOP_NETLIST SLICE_NETLIST SLICE_SPEF TOP_SPEF} {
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

# constraints of the mode, after the tree
set ::clock_tree_built 1
read_sdc constraints/spmv_engine.$mode.sdc
if {[info exists ::env(CHECK_EXTRA_SDC)] && $::env(CHECK_EXTRA_SDC) ne ""} {
  read_sdc $::env(CHECK_EXTRA_SDC)
}
set_propagated_clock [all_clocks]

# slack
if {$corner eq "SS"} {
  result setup_wns [sta::worst_slack -max]
  result setup_tns [sta::total_negative_slack -max]
  with_output_to_variable path { report_checks -path_delay max -format end -group_path_count 5 }
} else {
  result hold_wns [sta::worst_slack -min]
  result hold_tns [sta::total_negative_slack -min]
  with_output_to_variable path { report_checks -path_delay min -format end -group_path_count 5 }
}
puts $path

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
