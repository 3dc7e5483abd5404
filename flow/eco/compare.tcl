source flow/top/corners.tcl
source flow/top/settings.tcl
set ::clock_tree_built 1

# the released start or the ECO layout in the layout's timer, each with its own extraction, at the grade
# that CORE_PERIOD_PS names: setup at SS and hold at FF in the functional mode, failing endpoints, and
# the worst path from m_axis_tready
# one database a session, its line appended to the report
set report [open $::env(COMPARE_REPORT) a]
foreach {name database spef} [list $::env(COMPARE_NAME) $::env(COMPARE_DB) $::env(COMPARE_SPEF)] {
  read_db $database
  read_sdc $::env(FLOW_SDC)
  source flow/common/layout_setup.tcl
  set_propagated_clock [all_clocks]
  foreach corner {SS FF} {
    read_spef -corner $corner $spef
  }
  set failing 0
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    incr failing
  }
  set tready [find_timing_paths -from [get_ports m_axis_tready] -path_delay max -sort_by_slack]
  puts $report [format "%-5s period %s ps: setup %.1f ps, TNS %.1f ps, failing endpoints %d, hold %.1f ps, m_axis_tready %.1f ps to %s" \
    $name $::env(CORE_PERIOD_PS) [sta::time_sta_ui [sta::worst_slack_cmd max]] \
    [sta::time_sta_ui [sta::total_negative_slack_cmd max]] $failing [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [get_property $tready slack] [get_full_name [get_property $tready endpoint]]]
}
close $report
