# ------------------------------------------------------------------
# handoff.mk  Views of plcr for chip integration
# ------------------------------------------------------------------
# Every view comes from the final database in FINAL_RESULTS and from the
# parasitics of the sign-off run that judged it. The targets depend on
# those files alone, so an existing database is never rebuilt here
# (flow.mk builds a missing one).
HANDOFF_DIR        ?= build/handoff
HANDOFF_PARASITICS ?= build/signoff/full/parasitics
HANDOFF_REPORT     ?= $(dir $(patsubst %/,%,$(HANDOFF_PARASITICS)))report.json
HANDOFF_WORK        = $(HANDOFF_DIR)/work
HANDOFF_ODB         = $(FINAL_RESULTS)/6_final.odb
HANDOFF_GDS         = $(FINAL_RESULTS)/6_final.gds
HANDOFF_MODES       = func bist shift
HANDOFF_CORNERS     = SS FF
HANDOFF_OPENROAD    = FLOW_HOME=$(FLOW_HOME) TMPDIR=/tmp openroad -no_init -no_splash -threads 3 -exit

HANDOFF_VIEWS = $(HANDOFF_DIR)/plcr.gds \
                $(HANDOFF_DIR)/plcr.lef \
                $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/plcr_%.lib) \
                $(HANDOFF_DIR)/plcr.v \
                $(HANDOFF_DIR)/plcr_physical.v \
                $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/plcr_%.spef) \
                $(HANDOFF_MODES:%=$(HANDOFF_DIR)/plcr_%.sdc) \
                $(HANDOFF_DIR)/plcr_scan_chains.txt

# session NAME COMMAND: the log to the work folder, its tail on failure
handoff_session = mkdir -p $(HANDOFF_WORK); ( $(2) ) > $(HANDOFF_WORK)/$(1).log 2>&1 || \
                  { tail -n 20 $(HANDOFF_WORK)/$(1).log; echo "handoff: $(1) failed, see $(HANDOFF_WORK)/$(1).log"; exit 1; }

.PHONY: handoff handoff-views committed-views

handoff: $(HANDOFF_DIR)/notes.txt

handoff-views: $(HANDOFF_VIEWS)

# The small views are committed in handoff/, and sign-off compares them with
# the ones that make signoff rebuilds ([[rebuilt]] in signoff/plcr.toml).
# This target copies the rebuilt ones there after a run that changed them.
COMMITTED_VIEWS = plcr.lef $(HANDOFF_CORNERS:%=plcr_%.lib) $(HANDOFF_MODES:%=plcr_%.sdc) plcr_scan_chains.txt
committed-views: $(COMMITTED_VIEWS:%=$(HANDOFF_DIR)/%)
	mkdir -p handoff
	cp $^ handoff/

$(HANDOFF_DIR)/notes.txt: $(HANDOFF_VIEWS) $(HANDOFF_REPORT) scripts/handoff_notes.py
	python3 scripts/handoff_notes.py notes $(HANDOFF_REPORT) $(HANDOFF_ODB) $(HANDOFF_GDS) $(HANDOFF_PARASITICS) $(HANDOFF_DIR)

# ------------------------------------------------------------------
# Layout, abstract and netlists
# ------------------------------------------------------------------
$(HANDOFF_DIR)/plcr.gds: $(HANDOFF_GDS) $(HANDOFF_ODB)
	mkdir -p $(HANDOFF_DIR)
	cp -p $< $@

$(HANDOFF_DIR)/plcr.lef: $(HANDOFF_ODB) scripts/handoff_lef.tcl
	@$(call handoff_session,lef,HANDOFF_ODB=$< HANDOFF_LEF=$@ $(HANDOFF_OPENROAD) scripts/handoff_lef.tcl)
	@echo "handoff: $@"

$(HANDOFF_DIR)/plcr.v $(HANDOFF_DIR)/plcr_physical.v &: $(HANDOFF_ODB) scripts/handoff_netlist.tcl
	@$(call handoff_session,netlist,HANDOFF_ODB=$< HANDOFF_NETLIST=$(HANDOFF_DIR)/plcr.v \
	  HANDOFF_PHYSICAL=$(HANDOFF_DIR)/plcr_physical.v $(HANDOFF_OPENROAD) scripts/handoff_netlist.tcl)
	@echo "handoff: $(HANDOFF_DIR)/plcr.v $(HANDOFF_DIR)/plcr_physical.v"

$(HANDOFF_DIR)/plcr_scan_chains.txt: $(HANDOFF_ODB) scripts/write_scan_chains.tcl
	@$(call handoff_session,scan_chains,PLCR_ODB=$< PLCR_CHAINS=$@ $(HANDOFF_OPENROAD) scripts/write_scan_chains.tcl)
	@echo "handoff: $@"

# ------------------------------------------------------------------
# Parasitics, constraints and timing models
# ------------------------------------------------------------------
# The SPEF is sign-off's own, taken only when that run read this database.
$(HANDOFF_DIR)/plcr_%.spef: $(HANDOFF_PARASITICS)/%.spef $(HANDOFF_ODB)
	mkdir -p $(HANDOFF_DIR)
	python3 scripts/handoff_notes.py signed $(HANDOFF_REPORT) $(HANDOFF_ODB)
	cp $< $@

HANDOFF_SPEFS = $(foreach corner,$(HANDOFF_CORNERS),$(corner) $(HANDOFF_DIR)/plcr_$(corner).spef)

$(HANDOFF_DIR)/plcr_%.sdc: constraints/plcr_%.sdc constraints/plcr_common.tcl $(HANDOFF_ODB) \
                           $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/plcr_%.spef) scripts/handoff_sdc.tcl scripts/handoff_session.tcl
	@$(call handoff_session,sdc_$*,HANDOFF_MODE=$* HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_SDC=$@ \
	  HANDOFF_SPEFS="$(HANDOFF_SPEFS)" $(HANDOFF_OPENROAD) scripts/handoff_sdc.tcl)
	@echo "handoff: $@"

$(HANDOFF_DIR)/plcr_%.lib: $(HANDOFF_DIR)/plcr_func.sdc $(HANDOFF_DIR)/plcr_%.spef $(HANDOFF_ODB) \
                           scripts/handoff_liberty.tcl scripts/handoff_session.tcl
	@$(call handoff_session,liberty_$*,HANDOFF_CORNER=$* HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_SPEF=$(HANDOFF_DIR)/plcr_$*.spef \
	  HANDOFF_SDC=$(HANDOFF_DIR)/plcr_func.sdc HANDOFF_MODEL_SDC=$(HANDOFF_WORK)/plcr_func_model_$*.sdc \
	  HANDOFF_LIB=$@ $(HANDOFF_OPENROAD) scripts/handoff_liberty.tcl)
	@echo "handoff: $@"

# ------------------------------------------------------------------
# Clock-to-output of the models against derated flat timing
# ------------------------------------------------------------------
# Not among the own checks: the models carry no derates, which the model
# tool sets aside, so this misses on every run (doc/integration.rst, 9.2).
.PHONY: check-liberty-arc
check-liberty-arc: $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/plcr_%.lib) $(HANDOFF_DIR)/plcr_func.sdc
	status=0; for corner in $(HANDOFF_CORNERS); do \
	  PLCR_ARC_CORNER=$$corner PLCR_ODB=$(HANDOFF_ODB) FLOW_HOME=$(FLOW_HOME) TMPDIR=/tmp \
	    openroad -no_init -no_splash -threads 3 -exit scripts/check_liberty_arc.tcl || status=1; \
	done; exit $$status
