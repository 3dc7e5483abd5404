source constraints/spmv_grade.sdc
set clock_period $core_period
source constraints/spmv_slice.base.sdc

# memory BIST mode
# scan shift is off in this mode
set_case_analysis 0 [get_ports scan_en]
# the clock gates follow their functional enables in this mode
set_case_analysis 0 [get_ports test_mode]
# the registered BIST select connects every collar to the BIST port; its flop drives QN, so 0 holds it on
set_case_analysis 0 [get_pins -hierarchical *bist_en_q*/QN]

source constraints/spmv_slice.ports.sdc
