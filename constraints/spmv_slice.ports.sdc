set inputs [all_inputs -no_clocks]
set outputs [all_outputs]

# port drive and load
# the driver is left out when timing views are written, because the model would count it into every arc
if {![info exists timing_views] || !$timing_views} {
  set_driving_cell -lib_cell BUFx4f_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 8 $outputs

# port budgets
# a slice input is due 400 ps after the mean clock arrival, which pays for the column register at the top,
# its buffers and up to 300 um of route down to the pin while the slice keeps 676 ps to its own port register.
# a slice output is driven from a register through at most a buffer, so 600 ps of the period are left to the
# top for the route back over the upper row and the setup of the collector's column register.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 400 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 600 $outputs
set_output_delay {*}$outside -min 0 $outputs
