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

# the slice at the slow corner in functional mode, collars included
foreach library $::env(CHECK_LIBS) {
  read_liberty $library
}
read_verilog $::env(SLICE_NETLIST)
link_design spmv_slice
read_spef $::env(SLICE_SPEF)
set ::clock_tree_built 1
read_sdc constraints/spmv_slice.func.sdc
if {[info exists ::env(CHECK_EXTRA_SDC)] && $::env(CHECK_EXTRA_SDC) ne ""} {
  read_sdc $::env(CHECK_EXTRA_SDC)
}
set_propagated_clock [all_clocks]
result grade $::env(CORE_PERIOD_PS) [get_property [get_clocks clk] period]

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

set macros [get_cells -filter "ref_name =~ fakeram_*" *]
result macros [llength $macros]
foreach macro $macros {
  set name [get_full_name $macro]
  set address [get_pins -of_objects $macro -filter "direction == input && name !~ wd_in* && name != clk"]
  set data [get_pins -of_objects $macro -filter "direction == output"]
  result address $name {*}[worst $address]
  result data $name {*}[worst $data]
}

foreach macro [lrange $macros 0 0] {
  set data [get_pins -of_objects $macro -filter "direction == output"]
  report_checks -through $data -path_delay max -format full_clock_expanded
}

result done
close $results
