source flow/common/libraries.tcl
source flow/top/settings.tcl

# slice supply pins
# the slice view also lists its M1 and M2 rails as supply pins, which no top metal reaches, and the
# analysis then joins each slice to the grid at one point of a rail and draws its whole current there
# (PSM-9101); a run-time copy of the view that keeps only its M5 straps as supply pins lets the current
# enter through every via stack
# the copy stays out of the DEF's folder, whose LEF files the GDS merge reads as well
set view [open $::env(SLICE_LEF)]
file mkdir $::env(FLOW_RESULTS)/ir
set copy_path $::env(FLOW_RESULTS)/ir/spmv_slice_supply.lef
set copy [open $copy_path w]
set supply ""
set skip 0
foreach line [split [read $view] "\n"] {
  if {[regexp {^\s*PIN (VDD|VSS)\s*$} $line -> name]} {
    set supply $name
  } elseif {$supply ne "" && [regexp {^\s*END (\S+)\s*$} $line -> name] && $name eq $supply} {
    set supply ""
  }
  if {$supply ne "" && [regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
    set skip [expr {$layer ne $slice_pin_layer}]
  } elseif {$supply eq "" || [regexp {^\s*END} $line]} {
    set skip 0
  }
  if {!$skip} {
    puts $copy $line
  }
}
close $view
close $copy

read_lef $::env(TECH_LEF)
foreach file [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  if {$file ne $::env(SLICE_LEF)} {
    read_lef $file
  }
}
read_lef $copy_path
read_def $::env(FLOW_RESULTS)/7_detail_place.def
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
