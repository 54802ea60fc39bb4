# ------------------------------------------------------------------
# plcr_flow.sdc  Merged functional and test constraints for the flow
# ------------------------------------------------------------------
set plcr_mode flow

# The flow repairs every path that a mode can use at 1 GHz: bist_mode and
# scan_en stay free, so the BIST collars, the wide BIST broadcast and the
# scan inputs are buffered and hold-fixed along with the functional logic.
# test_mode is held at 0 because its own paths (reset bypass, register port
# on clk) are timed at 10 ns in the shift mode only.
set_case_analysis 0 [get_ports test_mode]

source constraints/plcr_common.tcl
