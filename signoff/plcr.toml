# ------------------------------------------------------------------
# plcr.toml  Sign-off configuration of the flat plcr block
# ------------------------------------------------------------------
include = "signoff/plcr.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/plcr/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/plcr/base/6_final.odb"
gds   = "build/flow/results/asap7/plcr/base/6_final.gds"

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
