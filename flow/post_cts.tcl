# ------------------------------------------------------------------
# post_cts.tcl  Constraints on the built tree, then timing repair
# ------------------------------------------------------------------
# The port budgets count from the mean arrival of the built tree, so the SDC
# is read again here, and the stock repair after CTS is skipped in its favour.
# ORFS has unset SDC_FILE by now: the path comes in as PLCR_SDC.
set ::clock_tree_built 1
source $::env(PLCR_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
