set results [open $::env(CHECK_RESULTS) w]

proc result {args} {
  puts $::results [join $args \t]
  flush $::results
}

foreach name {CHECK_NETLIST CHECK_SPEF CHECK_SDC} {
  if {![file isfile $::env($name)]} {
    result missing $::env($name)
    exit 1
  }
}

# the constraints must stand alone, so nothing of the sign-off environment may be read
set file [open $::env(CHECK_SDC)]
set text [read $file]
close $file
foreach pattern {{(^|\n)\s*source\s} at_mean_arrival mean_clock_arrival /opt/signoff ::env} {
  if {[regexp -- $pattern $text]} {
    result refused "$::env(CHECK_SDC) matches '$pattern'"
    exit 1
  }
}
if {![regexp -- {-reference_pin} $text]} {
  result refused "$::env(CHECK_SDC) has no reference pin"
  exit 1
}

# the grade that the file states must be the one it is checked at
set grade "# speed grade $::env(CHECK_GRADE): core period $::env(CHECK_PERIOD) ps"
if {[lsearch -exact [split $text \n] $grade] < 0} {
  result refused "$::env(CHECK_SDC) does not state '$grade'"
  exit 1
}
result constraints $::env(CHECK_SDC)

# libraries, netlist and constraints
foreach library $::env(CHECK_LIBS) {
  read_liberty $library
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_LEVEL)
read_sdc $::env(CHECK_SDC)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}

# analysis as the sign-off sets it
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $::env(CHECK_SPEF)

# worst slack of each check at the corner: setup and hold at SS, hold at FF
foreach check $::env(CHECK_SIDES) {
  if {$check eq "setup"} {
    result setup [worst_slack -max]
    report_checks -path_delay max -format full_clock_expanded -digits 2
  } elseif {$check eq "hold"} {
    result hold [worst_slack -min]
    report_checks -path_delay min -format full_clock_expanded -digits 2
  } else {
    result refused "no check $check"
    exit 1
  }
}

result done
close $results
