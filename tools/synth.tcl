lassign $argv top sources sdc netlist report_dir

set_thread_count $::env(THREADS)

# libraries
# the slow corner comes first and sets the time unit, macros last
foreach file $::env(SYNTH_LIBS) {
  read_liberty $file
}
read_lef $::env(TECH_LEF)
foreach file $::env(SYNTH_LEFS) {
  read_lef $file
}

set_dont_use $::env(DONT_USE)

# registers
# every register keeps its name and value so that the scan swap, the constraints and the equivalence
# proof can find it by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top {*}[split [string trim [read [open $sources]]]]
read_sdc -read_dir constraints -read_dir /opt/signoff $sdc

synthesize -effort high
report_results > $report_dir/synth_results.rpt
report_cell_usage -flat > $report_dir/synth_cells.rpt
report_checks -path_count 20 > $report_dir/synth_paths.rpt
write_netlist -flat $netlist
