source constraints/spmv_grade.sdc
set clock_period 10000
set apb_period 10000
source constraints/spmv_engine.base.sdc

# scan shift mode
# every scan flop takes its scan input in this mode
set_case_analysis 1 [get_ports scan_en]
# the reset synchronizers are bypassed and the clock gates held open for shifting
set_case_analysis 1 [get_ports test_mode]

source constraints/spmv_engine.ports.sdc
