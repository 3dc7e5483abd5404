source constraints/spmv_grade.sdc
set clock_period 10000
source constraints/spmv_slice.base.sdc

# scan shift mode
# every scan flop takes its scan input in this mode
set_case_analysis 1 [get_ports scan_en]
# the clock gates are held open for shifting
set_case_analysis 1 [get_ports test_mode]

source constraints/spmv_slice.ports.sdc
