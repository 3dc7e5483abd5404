proc ports_in {direction patterns} {
  get_ports -filter "direction == $direction" $patterns
}

# port drive and load
set_driving_cell -lib_cell BUFx4f_ASAP7_75t_R -pin Y [all_inputs]
set_load 8 [all_outputs]

# stream and test ports on the core clock
source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival clk]
set core_inputs [ports_in input {s_axis_* m_axis_* test_mode scan_en scan_in*}]
set core_outputs [ports_in output {s_axis_* m_axis_* scan_out*}]
set_input_delay {*}$core_side -max 500 $core_inputs
set_input_delay {*}$core_side -min 0 $core_inputs
set_output_delay {*}$core_side -max 555 $core_outputs
set_output_delay {*}$core_side -min 0 $core_outputs

# APB ports
set apb_side [at_mean_arrival pclk]
set apb_inputs [ports_in input apb_*]
set apb_outputs [ports_in output apb_*]
set_input_delay {*}$apb_side -max 2000 $apb_inputs
set_input_delay {*}$apb_side -min 0 $apb_inputs
set_output_delay {*}$apb_side -max 2000 $apb_outputs
set_output_delay {*}$apb_side -min 0 $apb_outputs
