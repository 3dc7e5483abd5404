source flow/common/libraries.tcl
read_liberty $::env(CLOCK_LIBS_$corner)
source flow/common/lefs.tcl
read_lef $::env(CLOCK_LEF)
source flow/top/settings.tcl
read_def $::env(FLOW_DEF)
read_sdc $::env(FLOW_SDC)

# M8 and M9 carry no resistance in the kit, which stops the drop analysis, so they take M7's sheet
# resistance at their own minimum width; sign-off gives them 0.401 ohm a square
set_layer_rc -layer M8 -resistance 1.0E-02 -capacitance 1.47E-01
set_layer_rc -layer M9 -resistance 1.0E-02 -capacitance 1.47E-01
estimate_parasitics -placement

# slice power
# each slice draws the power that the slice's own sign-off run reports, as sign-off at the top takes it
set slice_power [expr {$::env(SLICE_POWER_MW) / 1000.0}]
foreach inst [get_cells -filter "ref_name == spmv_slice" *] {
  set_pdnsim_inst_power -inst [get_name $inst] -power $slice_power
}

# the top's own cells are priced at the constraints' default activity, which is above the workload's
set report [open $::env(FLOW_REPORTS)/ir_drop.rpt w]
puts $report [format "slice power %.2f mW each" [expr {1000 * $slice_power}]]
with_output_to_variable power_text {report_power}
if {[regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $power_text -> internal switching leakage total]} {
  puts $report [format "top cells %.2f mW at default activity" [expr {1000 * $total}]]
}
foreach net {VDD VSS} {
  analyze_power_grid -net $net -vsrc $::env(FLOW_RESULTS)/feeds_$net.csv \
    -voltage_file $::env(FLOW_REPORTS)/ir_$net.csv
  set worst 0.0
  set where ""
  set source [open $::env(FLOW_REPORTS)/ir_$net.csv]
  gets $source
  while {[gets $source line] >= 0} {
    set fields [split $line ,]
    set volts [lindex $fields end]
    set drop [expr {$net eq "VDD" ? $supply_volts - $volts : $volts}]
    if {$drop > $worst} {
      set worst $drop
      set where [lrange $fields 0 end-1]
    }
  }
  close $source
  puts $report [format "%s worst static drop %.2f mV, %.2f %% of %.2f V, at %s" $net [expr {1000 * $worst}] \
    [expr {100 * $worst / $supply_volts}] $supply_volts [join $where ,]]
}
close $report
