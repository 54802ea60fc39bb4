# ------------------------------------------------------------------
# macro_slack_slow_sram.tcl  Functional constraints with slower SRAMs
# ------------------------------------------------------------------
# The functional SDC, then every SRAM arc twice as slow as its abstract
# view, as a real macro's read access might turn out.
source constraints/plcr_func.sdc

set_timing_derate -late 2.00 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeregfile_64x64}]
