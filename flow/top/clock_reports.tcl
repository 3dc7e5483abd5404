# clock arrivals
# a pin's rising clk arrival as {early late}, and the strip's registers, which are every register that
# is not a slice
proc arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clk arrival at [get_full_name $pin]: $text"
  }
  return [list $early $late]
}
proc strip_arrivals {scene} {
  set times {}
  foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    if {![get_property [get_property $pin instance] is_macro]} {
      lappend times [arrival $pin $scene]
    }
  }
  return $times
}
proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

# insertion and skew across both levels
# a slice register is clocked at its pin's arrival plus the slice's own tree, whose mean and spread come
# from the routed slice; skew is taken between the registers' mean arrivals, and between the latest
# late and the earliest early arrival, which holds the derates as well
proc write_clock_levels {path} {
  set report [open $path w]
  foreach scene {SS FF} {
    lassign [dict get $::slice_tree $scene] slice_mean slice_early slice_late slice_mean_min slice_mean_max
    set strip [strip_arrivals $scene]
    set strip_means [lmap pair $strip {mean $pair}]
    set early [tcl::mathfunc::min {*}[lmap pair $strip {lindex $pair 0}]]
    set late [tcl::mathfunc::max {*}[lmap pair $strip {lindex $pair 1}]]
    set mean_low [tcl::mathfunc::min {*}$strip_means]
    set mean_high [tcl::mathfunc::max {*}$strip_means]
    puts $report [format "%s strip registers %d: mean %.1f, means %.1f to %.1f, early %.1f, late %.1f" $scene \
      [llength $strip] [mean $strip_means] $mean_low $mean_high $early $late]
    foreach inst [get_cells -filter "ref_name == spmv_slice" *] {
      lassign [arrival [get_pins [get_name $inst]/clk] $scene] pin_early pin_late
      set pin_mean [expr {($pin_early + $pin_late) / 2}]
      puts $report [format "%s %-9s pin %.1f:%.1f, registers mean %.1f, means %.1f to %.1f, early %.1f, late %.1f" \
        $scene [get_name $inst] $pin_early $pin_late [expr {$pin_mean + $slice_mean}] \
        [expr {$pin_mean + $slice_mean_min}] [expr {$pin_mean + $slice_mean_max}] \
        [expr {$pin_early + $slice_early}] [expr {$pin_late + $slice_late}]]
      set early [expr {min($early, $pin_early + $slice_early)}]
      set late [expr {max($late, $pin_late + $slice_late)}]
      set mean_low [expr {min($mean_low, $pin_mean + $slice_mean_min)}]
      set mean_high [expr {max($mean_high, $pin_mean + $slice_mean_max)}]
    }
    puts $report [format "%s both levels: insertion %.1f ps, skew %.1f ps between mean arrivals, %.1f ps late to early" \
      $scene $late [expr {$mean_high - $mean_low}] [expr {$late - $early}]]
  }
  close $report
}
