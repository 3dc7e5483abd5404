source flow/common/libraries.tcl
read_db $::env(FLOW_RESULTS)/7_detail_place.odb
source flow/top/settings.tcl
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# M8 and M9 carry no resistance in the kit, which stops the drop analysis, so they take M7's sheet
# resistance at their own minimum width
set_layer_rc -layer M8 -resistance 1.0E-02 -capacitance 1.47E-01
set_layer_rc -layer M9 -resistance 1.0E-02 -capacitance 1.47E-01
estimate_parasitics -placement

# slice power
# the slice views carry no power, so each slice draws what the drop limit states for its five
# macros, three at 3 mW and two at 5 mW
foreach inst [get_cells -filter "ref_name == spmv_slice" *] {
  set_pdnsim_inst_power -inst [get_name $inst] -power $slice_power
}

set report [open $::env(FLOW_REPORTS)/ir_drop.rpt w]
foreach net {VDD VSS} {
  analyze_power_grid -net $net -vsrc $::env(FLOW_RESULTS)/feeds_$net.csv \
    -voltage_file $::env(FLOW_REPORTS)/ir_$net.csv
  set worst 0.0
  set source [open $::env(FLOW_REPORTS)/ir_$net.csv]
  gets $source
  while {[gets $source line] >= 0} {
    set volts [lindex [split $line ,] end]
    set drop [expr {$net eq "VDD" ? $supply_volts - $volts : $volts}]
    set worst [expr {max($worst, $drop)}]
  }
  close $source
  puts $report [format "%s worst static drop %.2f mV, %.2f %% of %.2f V" $net [expr {1000 * $worst}] \
    [expr {100 * $worst / $supply_volts}] $supply_volts]
}
close $report
