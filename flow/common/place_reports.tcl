set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# utilization
# standard cells and taps over the rows, which are the core less the SRAM footprints and their halos
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![$master isFiller]} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * [$box dy] / double($dbu * $dbu)}]
}
set utilization [expr {100.0 * $cell_area / $row_area}]

# timing
set report [open $::env(FLOW_REPORTS)/placed_timing.rpt w]
puts $report [format "setup wns %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $report [format "setup tns %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $report [format "cell area %.1f um2" $cell_area]
puts $report [format "row area %.1f um2" $row_area]
puts $report [format "utilization %.1f %%" $utilization]
puts $report ""

# worst paths with their depth
puts $report [format "%9s %6s  %-50s %s" slack_ps cells startpoint endpoint]
foreach path_end [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set points [get_property $path_end points]
  set cells {}
  foreach point $points {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output" && ![catch {get_property $pin instance} inst] && $inst ne ""} {
      lappend cells [get_full_name $inst]
    }
  }
  puts $report [format "%9.1f %6d  %-50s %s" [get_property $path_end slack] \
    [llength [lsort -unique $cells]] [get_full_name [get_property $path_end startpoint]] \
    [get_full_name [get_property $path_end endpoint]]]
}
close $report

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {input_pin slew cap fanout} \
  > $::env(FLOW_REPORTS)/placed_paths.rpt
