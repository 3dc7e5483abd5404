source constraints/spmv_grade.sdc
set clock_period $core_period
source constraints/spmv_slice.base.sdc

# functional mode
# scan shift is off in this mode
set_case_analysis 0 [get_ports scan_en]
# the clock gates follow their functional enables in this mode
set_case_analysis 0 [get_ports test_mode]
# the registered BIST select keeps every collar on the functional port; its flop drives QN, so 1 holds it off
set_case_analysis 1 [get_pins -hierarchical *bist_en_q*/QN]

source constraints/spmv_slice.ports.sdc
