source constraints/spmv_grade.sdc
set clock_period $core_period
set apb_period 5000
source constraints/spmv_engine.base.sdc

# memory BIST mode
# scan shift is off in this mode
set_case_analysis 0 [get_ports scan_en]
# the reset synchronizers and clock gates follow their functional inputs in this mode
set_case_analysis 0 [get_ports test_mode]
# the BIST select and its column copies connect every slice collar to the BIST port; the flops drive QN, so 0 holds it on
set_case_analysis 0 [get_pins -hierarchical *bist_en*/QN]

source constraints/spmv_engine.ports.sdc

# scan outputs carry the last flop of each chain and are sampled only in shift mode
set_false_path -to [get_ports scan_out*]
# scan inputs reach only the first flop of each chain, in the strip or in a slice, and are taken only in
# shift mode, whose 10 ns period is at least nine core periods at either grade; the slice's view cannot see its scan enable held
# low, so the paths from the port get those nine periods, and hold stays at the launching edge; the
# testbench's random runs toggle every scan input with scan_en low and see no change in function
set_multicycle_path -setup 9 -from [get_ports scan_in*]
# hold of the multicycle above is checked at the edge that launches the scan data, as in shift mode
set_multicycle_path -hold 8 -from [get_ports scan_in*]
