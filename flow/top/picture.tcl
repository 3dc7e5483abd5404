source flow/common/lefs.tcl
read_def $::env(FLOW_RESULTS)/7_detail_place.def

# cells, slices and the M9 straps, without the lower layers' wiring
set hidden {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8} {
  lappend hidden -display_option [list Layers/$layer false]
}
save_image -resolution 0.25 {*}$hidden [file normalize $::env(FLOW_REPORTS)]/spmv_engine_placed.png
