# ------------------------------------------------------------------
# plcr.toml  Sign-off configuration of the flat plcr block
# ------------------------------------------------------------------
include = "signoff/plcr.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/plcr/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/plcr/vtswap/6_final.odb"
gds   = "build/flow/results/asap7/plcr/vtswap/6_final.gds"

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------
# The flow swaps every flop for SDFH at macro placement, stitches the
# chains after detailed placement (flow/scan_stitch.tcl) and orders each
# chain on the built clock tree (flow/scan_restitch.tcl). With scan_en low
# the SI pins are unused and the design is the RTL's.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low and leaves scan_in unread"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/plcr_func.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/plcr_bist.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/plcr_shift.sdc"]

# ------------------------------------------------------------------
# Macros: kit views, the project's own overwrite models
# ------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x64"
model = ["model/sram/fakeram_256x64.v"]

[[macro]]
name  = "fakeram_256x128"
model = ["model/sram/fakeram_256x128.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["model/sram/fakeregfile_64x64.v"]

# ------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------
# In shift mode test_mode takes both reset pins past their synchronizers
# (the tester drives them as static data), so the reset scheme holds in
# func and bist only.
[[crossing]]
scheme = "other"
from   = ["rst_n", "reg_rst_n"]
modes  = ["shift"]
reason = "test_mode selects the raw reset pins past the synchronizers in shift mode; the tester holds them static while it shifts"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "reg_rst_n"]
reason = "asynchronous reset pins, each into its own two-stage synchronizer in u_reset"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_port.fwd_req", "u_reg_port.flush_req", "u_reg_core.core_done", "u_reg_core.flush_ack", "u_reg_core.reset_flag", "u_reg_port.u_core_reset_sync.q"]
reason = "register-port request and completion flags, the core reset flag and its acknowledge, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_port.fwd_we", "u_reg_port.fwd_addr", "u_reg_port.fwd_wdata"]
reason = "request words held while fwd_req is high, taken by the core after its synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_core.core_rdata", "u_reg_core.core_aborted", "u_reg_core.core_rejected"]
reason = "read data and status held while core_done is high, taken by the register port after its synchronized done"

# ------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------
# The small views are committed in handoff/ (make committed-views); make
# signoff rebuilds them in build/handoff/ from the final database and the
# parasitics of sign-off's own extraction before the full run.
[[rebuilt]]
committed = "handoff/plcr.lef"
built     = "build/handoff/plcr.lef"

[[rebuilt]]
committed = "handoff/plcr_*.lib"
built     = "build/handoff/plcr_*.lib"

[[rebuilt]]
committed = "handoff/plcr_*.sdc"
built     = "build/handoff/plcr_*.sdc"

[[rebuilt]]
committed = "handoff/plcr_scan_chains.txt"
built     = "build/handoff/plcr_scan_chains.txt"
