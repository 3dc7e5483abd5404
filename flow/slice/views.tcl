source flow/common/libraries.tcl
read_liberty $::env(CLOCK_LIBS_$corner)
read_db $::env(FLOW_RESULTS)/final.odb

# timing view of this corner
# each corner has a session of its own, because with several loaded every view takes the slow
# clock-to-output; the port drivers are left out, because the model would count them into every arc
set timing_views 1
set ::clock_tree_built 1
read_sdc constraints/spmv_slice.func.sdc
source flow/common/layout_setup.tcl
set_propagated_clock [all_clocks]
read_spef $::env(FLOW_RESULTS)/views/spmv_slice.spef
set views $::env(FLOW_RESULTS)/views
write_timing_model -library_name spmv_slice_$corner $views/spmv_slice_$corner.lib

# abstract as the router writes it, whose supply pins make abstract.py keep to M5
if {$corner eq "SS"} {
  file mkdir $::env(FLOW_RESULTS)/abstract
  write_abstract_lef -bloat_occupied_layers $::env(FLOW_RESULTS)/abstract/spmv_slice_router.lef
}
