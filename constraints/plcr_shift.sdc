# ------------------------------------------------------------------
# plcr_shift.sdc  Scan shift mode constraints
# ------------------------------------------------------------------
set plcr_mode shift

# Scan shift at 100 MHz. test_mode puts the register port on clk, bypasses
# the reset synchronizers and opens the clock gates, and scan_en selects the
# scan inputs. Both are static for the whole shift.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source constraints/plcr_common.tcl
