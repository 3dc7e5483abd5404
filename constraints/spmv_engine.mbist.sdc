set clock_period 1111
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
