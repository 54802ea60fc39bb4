# ------------------------------------------------------------------
# plcr_bist.sdc  Memory BIST mode constraints
# ------------------------------------------------------------------
set plcr_mode bist

# The collars own every macro port and traffic is stopped. The mode pins are
# static and change only while the resets are asserted.
set_case_analysis 1 [get_ports bist_mode]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/plcr_common.tcl
