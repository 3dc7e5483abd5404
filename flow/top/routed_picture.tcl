source flow/common/lefs.tcl
read_lef $::env(CLOCK_LEF)
read_def $::env(FLOW_RESULTS)/final.def

# cells and slices without wires and fill
set hidden {"Nets/Power" "Nets/Ground" "Nets/Signal" "Nets/Clock" "Instances/Physical/Fill cell"}
set options {}
foreach control $hidden {
  lappend options -display_option [list $control false]
}
save_image -resolution 0.25 {*}$options [file normalize $::env(FLOW_REPORTS)]/spmv_engine_routed.png
