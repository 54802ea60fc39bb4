# ------------------------------------------------------------------
# flow.mk  ORFS targets from synthesis to GDS
# ------------------------------------------------------------------
FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK ?= build/flow

# The platform sets DONT_USE_CELLS itself, so the list is given on the
# command line. DFFHQx4 has no scan twin and is kept out of the netlist.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# The ORFS makefile makes some files as side effects of other steps (the
# floorplan SDC), so its steps run one after another even under make -j;
# each step uses NUM_CORES threads.
ORFS = TMPDIR=/tmp $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
       FLOW_HOME=$(FLOW_HOME) \
       DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
       WORK_HOME=$(CURDIR)/$(FLOW_WORK) \
       DONT_USE_CELLS="$(FLOW_DONT_USE)"

FLOW_RESULTS = $(FLOW_WORK)/results/asap7/plcr/base

# The final database is base's after the slew swaps of flow/eco_vt.tcl
# (variant vtswap, below). The routed ECO stage (variant eco) has not yet
# routed to the end (runs/README.rst, 3.23 and 3.26), so make signoff does
# not use it. The own checks and scripts read the final results through
# PLCR_RESULTS.
VT_VARIANT = vtswap
FINAL_RESULTS = $(FLOW_WORK)/results/asap7/plcr/$(VT_VARIANT)
export PLCR_RESULTS = $(FINAL_RESULTS)

.PHONY: synth floorplan place cts global-route route finish eco scan-chains check-floorplan picture-place picture-route

synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place

# The shift-mode hold repair runs in a session of its own on the tree that
# the CTS step built (flow/shift_hold.tcl), and rewrites 4_cts.odb. A
# global route already built on that tree is kept, and the step says so.
cts:
	$(ORFS) cts
	@if [ ! -f $(FLOW_RESULTS)/4_2_shift_hold.done ] || [ $(FLOW_RESULTS)/4_1_cts.odb -nt $(FLOW_RESULTS)/4_2_shift_hold.done ]; then \
	  if [ $(FLOW_RESULTS)/5_1_grt.odb -nt $(FLOW_RESULTS)/4_1_cts.odb ]; then \
	    echo "shift_hold: not run, 5_1_grt.odb is newer than the tree"; \
	  else \
	    $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/shift_hold.tcl RUN_LOG_NAME_STEM=4_2_shift_hold && \
	    touch $(FLOW_RESULTS)/4_2_shift_hold.done; \
	  fi; \
	fi

# Global route alone, to judge overflow and slack before detailed routing
global-route: cts
	$(ORFS) grt

route: cts
	$(ORFS) route

finish: cts
	$(ORFS) finish

# ------------------------------------------------------------------
# Timing ECO
# ------------------------------------------------------------------
# flow/eco.tcl repairs the routed database of base in func and bist, and
# flow/eco_shift.tcl in shift in a session of its own; it then routes the
# nets that either changed and writes 6_1_fill.odb and .sdc of the variant
# eco, which ORFS then finishes as usual. The variant starts from copies of
# base's results up to the route, so ORFS takes it as built to that point.
# The parasitics are the flow's extraction of the routed database, which
# sign-off's equals.
#
# Sign-off reads the variant when [files] odb and gds name
# build/flow/results/asap7/plcr/eco/6_final.odb and 6_final.gds. The synth
# netlist stays base's 1_2_yosys.v, since the ECO changes no function.
ECO_VARIANT            ?= eco
ECO_RESULTS             = $(FLOW_WORK)/results/asap7/plcr/$(ECO_VARIANT)
ECO_SPEF_SLOW          ?= $(FLOW_RESULTS)/6_final.spef
ECO_SPEF_FAST          ?= $(FLOW_RESULTS)/6_final.spef
ECO_SETUP_MARGIN       ?= 0
ECO_HOLD_MARGIN        ?= 10
ECO_MAX_BUFFER_PERCENT ?= 1
ECO_ARGS = ECO_START_ODB=$(abspath $(FLOW_RESULTS)/6_final.odb) ECO_SPEF_SLOW=$(abspath $(ECO_SPEF_SLOW)) ECO_SPEF_FAST=$(abspath $(ECO_SPEF_FAST)) \
           ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_MAX_BUFFER_PERCENT=$(ECO_MAX_BUFFER_PERCENT)

# An existing routed database counts as built. Through finish, ORFS would
# rebuild base whenever a source is newer than its results.
$(FLOW_RESULTS)/6_final.odb:
	$(MAKE) --no-print-directory finish

eco: $(ECO_RESULTS)/6_final.odb

$(ECO_RESULTS)/6_final.odb: $(FLOW_RESULTS)/6_final.odb flow/eco.tcl flow/eco_shift.tcl flow/eco_common.tcl
	$(if $(filter base,$(ECO_VARIANT)),$(error ECO_VARIANT must differ from base))
	rm -rf $(foreach folder,results logs reports objects,$(FLOW_WORK)/$(folder)/asap7/plcr/$(ECO_VARIANT))
	mkdir -p $(ECO_RESULTS)
	find $(FLOW_RESULTS) -maxdepth 1 -type f ! -name '6_*' -exec cp -p {} $(ECO_RESULTS) \;
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco_func $(ECO_ARGS)
	test -s $(ECO_RESULTS)/6_0_eco_func.odb
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/eco_shift.tcl RUN_LOG_NAME_STEM=6_0_eco_shift $(ECO_ARGS)
	test -s $(ECO_RESULTS)/6_1_fill.odb
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-6_report do-gds

# ------------------------------------------------------------------
# Slew swaps on the routed database
# ------------------------------------------------------------------
# flow/eco_vt.tcl gives each driver of a pin within ECO_VT_MARGIN percent
# of its slew limit the SLVT cell of the same footprint, one session a
# mode, on base's routed database and extraction; no wire moves. ORFS then
# writes the final database, netlist, extraction and GDS of the variant.
# The same swaps then give paths under ECO_VT_SETUP ps of setup slack
# faster cells, leaving cells with less than ECO_VT_HOLD_GUARD ps of hold
# slack at the fast corner. The setup aim of the release is +23.4 ps.
ECO_VT_MARGIN ?= 3
ECO_VT_SETUP ?= 30
ECO_VT_HOLD_GUARD ?= 20
VT_RESULTS = $(FINAL_RESULTS)
VT_ARGS = ECO_VT_SPEF=$(abspath $(FLOW_RESULTS)/6_final.spef) ECO_VT_MARGIN=$(ECO_VT_MARGIN) \
          ECO_VT_SETUP=$(ECO_VT_SETUP) ECO_VT_HOLD_GUARD=$(ECO_VT_HOLD_GUARD)

.PHONY: vt-swap
vt-swap: $(VT_RESULTS)/6_final.odb

$(VT_RESULTS)/6_final.odb: $(FLOW_RESULTS)/6_final.odb flow/eco_vt.tcl
	rm -rf $(foreach folder,results logs reports objects,$(FLOW_WORK)/$(folder)/asap7/plcr/$(VT_VARIANT))
	mkdir -p $(VT_RESULTS)
	find $(FLOW_RESULTS) -maxdepth 1 -type f ! -name '6_*' -exec cp -p {} $(VT_RESULTS) \;
	$(ORFS) FLOW_VARIANT=$(VT_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/eco_vt.tcl RUN_LOG_NAME_STEM=6_0_eco_vt_func $(VT_ARGS) \
	  ECO_VT_MODE=func ECO_VT_IN=$(abspath $(FLOW_RESULTS)/6_final.odb) ECO_VT_OUT=$(abspath $(VT_RESULTS)/6_0_eco_vt_func.odb)
	$(ORFS) FLOW_VARIANT=$(VT_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/eco_vt.tcl RUN_LOG_NAME_STEM=6_0_eco_vt_bist $(VT_ARGS) \
	  ECO_VT_MODE=bist ECO_VT_IN=$(abspath $(VT_RESULTS)/6_0_eco_vt_func.odb) ECO_VT_OUT=$(abspath $(VT_RESULTS)/6_0_eco_vt_bist.odb)
	$(ORFS) FLOW_VARIANT=$(VT_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/eco_vt.tcl RUN_LOG_NAME_STEM=6_0_eco_vt_shift $(VT_ARGS) \
	  ECO_VT_MODE=shift ECO_VT_IN=$(abspath $(VT_RESULTS)/6_0_eco_vt_bist.odb) ECO_VT_OUT=$(abspath $(VT_RESULTS)/6_1_fill.odb)
	cp $(FLOW_RESULTS)/6_final.sdc $(VT_RESULTS)/6_1_fill.sdc
	cp $(FLOW_RESULTS)/6_final.sdc $(VT_RESULTS)/6_final.sdc
	$(ORFS) FLOW_VARIANT=$(VT_VARIANT) do-6_report do-gds
	test -s $(VT_RESULTS)/6_final.odb && test -s $(VT_RESULTS)/6_final.gds

# Chain order for the hand-off, traced on the final database. It depends
# on the database file, since each run of ORFS's finish merges the GDS
# again after sign-off has read it (run 14: same size, another hash).
scan-chains: $(FINAL_RESULTS)/6_final.odb
	PLCR_ODB=$(FINAL_RESULTS)/6_final.odb PLCR_CHAINS=$(FINAL_RESULTS)/scan_chains.txt \
	  openroad -no_init -no_splash -exit scripts/write_scan_chains.tcl

check-floorplan: place
	PLCR_ODB=$(FLOW_RESULTS)/3_place.odb PLCR_CONFIG=flow/config.mk \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# Layout picture of the placed block, reduced for the repository
picture-place: place
	PICTURE_ODB=$(FLOW_RESULTS)/3_place.odb PICTURE_PNG=$(FLOW_WORK)/place.png QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_init -no_splash scripts/layout_picture.tcl
	convert $(FLOW_WORK)/place.png -resize 800x -colors 64 doc/images/plcr_placed.png

# Layout picture of the routed block
picture-route: vt-swap
	PICTURE_ODB=$(FINAL_RESULTS)/6_final.odb PICTURE_PNG=$(FLOW_WORK)/route.png QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_init -no_splash scripts/layout_picture.tcl
	convert $(FLOW_WORK)/route.png -resize 800x -colors 64 doc/images/plcr_routed.png
