# ------------------------------------------------------------------
# plcr_func.sdc  Functional mode constraints
# ------------------------------------------------------------------
set plcr_mode func

# Test and BIST logic idle. The mode pins are static and change only while
# the resets are asserted.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports bist_mode]

source constraints/plcr_common.tcl
