set corner $::env(CHECK_CORNER)
set results [open $::env(CHECK_RESULTS) w]

proc result {args} {
  puts $::results [join $args \t]
  flush $::results
}

# the top with the slices as their timing views, or flat with every slice's netlist
foreach library $::env(CHECK_LIBS) {
  read_liberty $library
}
if {$::env(CHECK_VIEW) eq "view"} {
  read_verilog $::env(TOP_NETLIST)
  link_design spmv_engine
  read_spef $::env(TOP_SPEF)
} else {
  read_verilog $::env(SLICE_NETLIST)
  read_verilog $::env(TOP_NETLIST)
  link_design spmv_engine
  read_spef $::env(TOP_SPEF)
  foreach slice [get_cells -filter "ref_name == spmv_slice" u_slice*] {
    read_spef -path [get_full_name $slice] $::env(SLICE_SPEF)
  }
}
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
if {[info exists ::env(CHECK_EXTRA_SDC)] && $::env(CHECK_EXTRA_SDC) ne ""} {
  read_sdc $::env(CHECK_EXTRA_SDC)
}
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
result session $::env(CHECK_VIEW) $::env(CHECK_MODE) $corner
result grade $::env(CORE_PERIOD_PS) [get_property [get_clocks clk] period]

# worst slack through each port group of the chosen slice copies: max paths at SS, min paths at SS and FF
set sides [expr {$corner eq "SS" ? {max min} : {min}}]
set groups $::env(CHECK_GROUPS)
foreach side $sides {
  foreach slice $::env(CHECK_SLICES) {
    foreach pattern $groups {
      foreach direction {input output} {
        set pins [get_pins -quiet -filter "direction == $direction" $slice/$pattern]
        if {![llength $pins]} {
          continue
        }
        set worst ""
        set where ""
        foreach path [find_timing_paths -through $pins -path_delay $side -group_path_count 1 -sort_by_slack] {
          set slack [sta::time_sta_ui [$path slack]]
          if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set where "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
          }
        }
        if {$worst eq ""} {
          result unconstrained $slice $pattern $direction $side
        } else {
          result slack $slice $pattern $direction $side [format %.2f $worst] $where
        }
      }
    }
  }
}
result done
close $results
