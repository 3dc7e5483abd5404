proc ports_in {direction patterns {except {}}} {
  set ports {}
  foreach port [get_ports -filter "direction == $direction" $patterns] {
    if {[get_full_name $port] ni $except} {
      lappend ports $port
    }
  }
  return $ports
}

# port drive and load
set_driving_cell -lib_cell BUFx4f_ASAP7_75t_R -pin Y [all_inputs]
set_load 8 [all_outputs]

# stream and test ports on the core clock, with the grade's stream budgets in every mode
source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival clk]
# the last top chain holds the pclk flops, so its scan ports are timed against pclk
set pclk_chain [expr {[llength [get_ports scan_in*]] - 1}]
set core_inputs [ports_in input {s_axis_* m_axis_* test_mode scan_en scan_in*} "scan_in\[$pclk_chain\]"]
set core_outputs [ports_in output {s_axis_* m_axis_* scan_out*} "scan_out\[$pclk_chain\]"]
set_input_delay {*}$core_side -max $stream_input_delay $core_inputs
set_input_delay {*}$core_side -min 0 $core_inputs
set_output_delay {*}$core_side -max $stream_output_delay $core_outputs
set_output_delay {*}$core_side -min 0 $core_outputs

# APB ports
set apb_side [at_mean_arrival pclk]
set apb_inputs [concat [ports_in input apb_*] [get_ports "scan_in\[$pclk_chain\]"]]
set apb_outputs [concat [ports_in output apb_*] [get_ports "scan_out\[$pclk_chain\]"]]
set_input_delay {*}$apb_side -max 2000 $apb_inputs
set_input_delay {*}$apb_side -min 0 $apb_inputs
set_output_delay {*}$apb_side -max 2000 $apb_outputs
set_output_delay {*}$apb_side -min 0 $apb_outputs
