# ------------------------------------------------------------------
# config.mk  ORFS design settings for the flat plcr block
# ------------------------------------------------------------------
PLCR_ROOT := $(abspath $(dir $(DESIGN_CONFIG))..)

export DESIGN_NAME     = plcr
export DESIGN_NICKNAME = plcr
export PLATFORM        = asap7
export NUM_CORES       = 8

# ------------------------------------------------------------------
# Sources and constraints
# ------------------------------------------------------------------
# design.json holds the RTL file list, in compile order.
ifeq ($(origin VERILOG_FILES),undefined)
  ifeq ($(wildcard $(PLCR_ROOT)/design.json),)
    $(error design.json is missing: it lists the RTL files)
  endif
  export VERILOG_FILES := $(addprefix $(PLCR_ROOT)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(PLCR_ROOT)/design.json'))['files']))"))
endif
export SYNTH_HDL_FRONTEND = slang
export NUM_BANKS         ?= 8
export VERILOG_TOP_PARAMS = NUM_BANKS $(NUM_BANKS)

# The flow times all modes together at 1 GHz (plcr_flow.sdc); sign-off
# holds each mode by its own case analysis. The SDC sources its shared part
# relative to the project root, which is where make runs.
export SDC_FILE               = $(PLCR_ROOT)/constraints/plcr_flow.sdc
export PLCR_SDC               = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 1000

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------
SRAM_NAMES = fakeram_256x64 fakeram_256x128 fakeregfile_64x64

export ADDITIONAL_LEFS = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)

# The kit ships no layout for fakeregfile_64x64, so its GDS cell stays empty.
export GDS_ALLOW_EMPTY = fake.*

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------
# Map at the slow corner. The stock full-adder map and the generic ABC pass
# give slow carry chains in ASAP7, so both are off; the final ABC run maps
# for delay with the speed script. LVT gives the flops and clock buffers,
# SLVT is allowed where timing needs it (at most 28% of the cells).
export CORNER         = WC
export ASAP7_USE_VT   = LVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc
export ABC_AREA       = 0

# ------------------------------------------------------------------
# Timing corners
# ------------------------------------------------------------------
# Repair sees both corners. The SRAM views are typical only, so the same
# Liberty serves both.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Clock wires are estimated on M5 (about 19 ohm/um) instead of the
# platform's 51 ohm/um average.
export LAYER_PARASITICS_FILE = $(PLCR_ROOT)/flow/set_rc.tcl

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------
# Outline, from the synthesis of the full RTL (NUM_BANKS 8):
#   standard cells           3139 um2   25,274 cells
#   scan swap                 303 um2   4,161 flops at +0.0729 um2
#   taps and end caps         154 um2   5,294 cells
#   SRAMs                   14513 um2   16 x 702.24, 2 x 1404.48, 2 x 234.08
#   total                   18109 um2   / 0.53 = 34168 um2, 261.4 x 130.7 at 2:1
# The bank rows set the width: 4 pairs of 2 x 16.72 + 12 um channel with
# 4 um between pairs (193.76), a 12 um profile channel, two profiles back
# to back (37.44), at least 8 um of east escape and the refund RAM (8.86)
# come to 260.1 um. The core is 262.44 x 131.22 um (4860 sites by 486
# rows), 52.6% at the start, with a 1.08 um margin for the pins.
export DIE_AREA  = 0 0 264.6 133.38
export CORE_AREA = 1.08 1.08 263.52 132.3

export MACRO_PLACEMENT_TCL = $(PLCR_ROOT)/flow/macro_place.tcl
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2
export TAPCELL_TCL         = $(PLCR_ROOT)/flow/tapcell.tcl
export PDN_TCL             = $(PLCR_ROOT)/flow/pdn.tcl
# The scan swap replaces every flop instance. The floorplan step writes the
# SDC after its own hooks and would drop the exceptions on the replaced
# registers, so the swap runs at the start of macro placement, which writes
# no SDC. The register names are kept, so the written SDC stays valid.
export PRE_MACRO_PLACE_TCL = $(PLCR_ROOT)/flow/scan_swap.tcl

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# ------------------------------------------------------------------
# Design repair margins
# ------------------------------------------------------------------
# repair_design aims 20% under the Liberty slew and capacitance limits. In
# run 12 the test_mode port net met 0.32 ns in the placement estimate and
# read 0.360 ns once routed and extracted, 12% over, so 20% covers that
# gap with room for nets routed further round the SRAMs.
export SLEW_MARGIN = 20
export CAP_MARGIN  = 20

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------
export PRE_IO_PLACEMENT_TCL  = $(PLCR_ROOT)/flow/pins.tcl
export PLACE_DENSITY         = 0.60

# Chains are stitched on the legal placement, before the tree, and the hook
# ends with the supply connections of post_place.tcl.
export POST_DETAIL_PLACE_TCL = $(PLCR_ROOT)/flow/scan_stitch.tcl

# ------------------------------------------------------------------
# Clock tree and repair
# ------------------------------------------------------------------
# The SRAM clock pins leave the clock net before the tree and join the
# register tree after it (post_cts.tcl). BUFx12 in LVT drives the tree,
# whose wires are estimated on M5 (set_rc.tcl), and the branches behind the
# clock gates keep the level count of the ungated ones. Leaf clusters hold
# up to 16 registers within 60 um: the builder's own choice (10 within
# 50 um for the ungated registers) gave about 430 leaf nets, each a leaf
# buffer, and a scan link or a short path between two of them needs a
# hold margin that one within a leaf does not (runs/hold_cells.rst). In
# run 18, leaves of 24 registers on BUFx12 carried 30 fF and read up to
# 65.5 ps of clock slew at TT against 60. In run 19 (16 within 60 um) the
# leaves that span up to 57 um read at most 39.3 ps, and two sparse ones
# that the builder let span 70 and 72 um read 58.7 and 63.4 ps, so the
# diameter bound is 40 um (runs/README.rst, 3.33).
export PRE_CTS_TCL = $(PLCR_ROOT)/flow/cts_pre.tcl
export CTS_ARGS    = -sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 40 -repair_clock_nets -balance_levels -buf_list BUFx12_ASAP7_75t_L -root_buf BUFx24_ASAP7_75t_L

# Port budgets follow the built tree, so the SDC is read again after CTS
# and timing is repaired there.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(PLCR_ROOT)/flow/post_cts.tcl
# Hold is repaired to a margin over the placement estimate by kind of
# capture (post_cts.tcl, shift_hold.tcl), each above the largest loss of
# hold slack from that estimate to the extraction in run 16 over the flop
# and SRAM inputs of its class at FF (runs/hold_cells.rst, 2), with 7 to
# 8 ps more across leaf nets and from ports, where a top that times the
# block flat reads a little worse. Largest losses by class: 8.6 ps between flops
# of one leaf net, 17.4 ps between flops of different leaf nets, 22.3 ps
# from ports, 29.4 ps into SRAMs, 29.7 ps at the chain heads behind the
# register-port clock mux; the other captures behind the mux lost at most
# 14.3 ps, so the 60 ps added there after run 12 (whose mux branch still
# held the delay string that post_cts.tcl now takes out) is cut to 10.
# HOLD_SLACK_MARGIN is the one that ORFS's repairs use, the others come as
# hold uncertainty on the clock pins.
export HOLD_SLACK_MARGIN      = 10
export CROSS_HOLD_MARGIN      = 25
export PORT_HOLD_MARGIN       = 30
export MUX_HOLD_MARGIN        = 10
export SETUP_SLACK_MARGIN     = 0
