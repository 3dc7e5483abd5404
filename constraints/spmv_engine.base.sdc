create_clock -name clk -period $clock_period [get_ports clk]
create_clock -name pclk -period $apb_period [get_ports pclk]
set_clock_uncertainty -setup 35 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 10 [get_clocks {clk pclk}]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the SRAM macros have a typical view only, so they take twice the derate of the cells
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_*]

# clock crossings
# clk and pclk are asynchronous; every path from clk to pclk ends in a synchronizer or in a register that a
# synchronized level qualifies, so it is bounded by one core period of the grade, in every mode, and left out of hold
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# the same bound from pclk to clk, where handshake requests and the data they carry enter the core domain
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# no hold relation exists between the asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# no hold relation exists between the asynchronous clocks
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# asynchronous resets
# rst_n and presetn assert at any time; in operation they reach only the clear pins of the reset
# synchronizers, which retime the release, so they are bounded by one core period from the port
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n presetn}]
# an asynchronous reset has no hold or removal relation to either clock
set_false_path -hold -from [get_ports {rst_n presetn}]
# presetn also drops apb_pready in the cycle it asserts, through the synchronizer's clear and its test
# bypass, so that path gets the APB period less the output budget rather than the core bound above
set_max_delay [expr {$apb_period - 2000}] -ignore_clock_latency -from [get_ports presetn] -to [get_ports apb_pready]
