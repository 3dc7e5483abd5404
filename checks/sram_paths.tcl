set results [open $::env(CHECK_RESULTS) w]

proc result {args} {
  puts $::results [join $args \t]
  flush $::results
}

foreach name {SLICE_NETLIST SLICE_SPEF} {
  if {![file exists $::env($name)]} {
    result missing $::env($name)
    close $results
    exit 1
  }
}
result netlist $::env(SLICE_NETLIST)

# the slice at the slow corner in functional mode, collars included
foreach library $::env(CHECK_LIBS) {
  read_liberty $library
}
read_verilog $::env(SLICE_NETLIST)
link_design spmv_slice
read_spef $::env(SLICE_SPEF)
result spef $::env(SLICE_SPEF)
set ::clock_tree_built 1
read_sdc constraints/spmv_slice.func.sdc
if {[info exists ::env(CHECK_EXTRA_SDC)] && $::env(CHECK_EXTRA_SDC) ne ""} {
  read_sdc $::env(CHECK_EXTRA_SDC)
}
set_propagated_clock [all_clocks]
result grade $::env(CORE_PERIOD_PS) [get_property [get_clocks clk] period]

# analysis as the sign-off sets it
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
result setup_wns [sta::worst_slack -max]

# address and control into each macro, read data out of it
proc worst {pins} {
  set worst ""
  set where ""
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack eq "INF"} continue
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set where [get_full_name $pin]
    }
  }
  return [list $worst $where]
}

# a macro's worst read path may end in its collar's compare register, which this mode still times because
# the compare enable is a register; the worst capture outside the collar is kept beside it
proc worst_end {through {ends {}}} {
  set options [list -through $through -path_delay max -group_path_count 1]
  if {[llength $ends]} {
    lappend options -to $ends
  }
  foreach path [find_timing_paths {*}$options] {
    return [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  }
  return {}
}

set macros [get_cells -filter "ref_name =~ fakeram_*" *]
result macros [llength $macros]
foreach macro $macros {
  set name [get_full_name $macro]
  set address [get_pins -of_objects $macro -filter "direction == input && name !~ wd_in* && name != clk"]
  set data [get_pins -of_objects $macro -filter "direction == output"]
  result address $name {*}[worst $address]
  result data $name {*}[worst $data] [lindex [worst_end $data] 1]

  set collar [lindex [split $name .] 0]
  set captures {}
  foreach pin [get_fanout -from $data -endpoints_only -flat] {
    if {![string match $collar.* [get_full_name $pin]]} {
      lappend captures $pin
    }
  }
  result capture $name {*}[worst_end $data $captures]
}

# worst read path of each macro
foreach macro $macros {
  set data [get_pins -of_objects $macro -filter "direction == output"]
  report_checks -through $data -path_delay max -format full_clock_expanded -fields {slew cap} -digits 2
}

result done
close $results
