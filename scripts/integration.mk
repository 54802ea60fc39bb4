# ------------------------------------------------------------------
# integration.mk  Integration figures from the routed database
# ------------------------------------------------------------------
INTEGRATION_ODB        ?= $(FINAL_RESULTS)/6_final.odb
INTEGRATION_PARASITICS ?= build/signoff/full/parasitics
INTEGRATION_WORK       ?= build/integration
INTEGRATION_RUN        ?=

.PHONY: integration-figures

# Nine timing sessions (three modes at three corners), two at a time on
# one thread each. The tables go to $(INTEGRATION_WORK)/figures.rst, and
# with INTEGRATION_RUN set (for example INTEGRATION_RUN="run 12") they
# also replace the generated blocks of doc/integration.rst.
integration-figures:
	FLOW_HOME=$(FLOW_HOME) TMPDIR=/tmp PLCR_ODB=$(INTEGRATION_ODB) PLCR_PARASITICS=$(INTEGRATION_PARASITICS) \
	  PLCR_WORK=$(INTEGRATION_WORK) PLCR_RUN="$(INTEGRATION_RUN)" PLCR_THREADS=2 \
	  $(if $(INTEGRATION_RUN),PLCR_DOC=doc/integration.rst) \
	  openroad -no_init -no_splash -threads 1 -exit scripts/integration_figures.tcl

# ------------------------------------------------------------------
# Hold cells by class and hold margins by class
# ------------------------------------------------------------------
# hold-cells classes the hold cells of the final database (sign-off's FF
# extraction) and names the flow step that added each; hold-margin gives
# the loss of hold slack from the placement estimate of the global-route
# database to the extraction of the routed one, the same netlist. Both
# print reStructuredText tables for runs/hold_cells.rst, with HOLD_RUN
# naming the run.
HOLD_WORK ?= build/hold_cells
HOLD_SPEF ?= $(INTEGRATION_PARASITICS)/FF.spef
HOLD_RUN  ?= this run
HOLD_ENV   = FLOW_HOME=$(FLOW_HOME) TMPDIR=/tmp
HOLD_TCL   = openroad -no_init -no_splash -exit

.PHONY: hold-cells hold-margin

hold-cells:
	mkdir -p $(HOLD_WORK)
	for stage in 4_1_cts 4_cts 5_1_grt; do \
	  $(HOLD_ENV) PLCR_ODB=$(FLOW_RESULTS)/$$stage.odb PLCR_HOLD_LIST=1 PLCR_HOLD_OUT=$(HOLD_WORK)/list_$$stage.tsv \
	    $(HOLD_TCL) scripts/hold_cells.tcl > $(HOLD_WORK)/list_$$stage.log 2>&1 || exit 1; \
	done
	for mode in func shift; do \
	  $(HOLD_ENV) PLCR_ODB=$(FINAL_RESULTS)/6_final.odb PLCR_SPEF=$(HOLD_SPEF) PLCR_MODE=$$mode PLCR_HOLD_OUT=$(HOLD_WORK)/cells_$$mode.tsv \
	    $(HOLD_TCL) scripts/hold_cells.tcl > $(HOLD_WORK)/cells_$$mode.log 2>&1 & \
	done; wait
	set -o pipefail; python3 scripts/hold_cells.py --func $(HOLD_WORK)/cells_func.tsv --shift $(HOLD_WORK)/cells_shift.tsv \
	  --stage cts=$(HOLD_WORK)/list_4_1_cts.tsv --stage shift=$(HOLD_WORK)/list_4_cts.tsv \
	  --stage grt=$(HOLD_WORK)/list_5_1_grt.tsv --run "$(HOLD_RUN)" | tee $(HOLD_WORK)/hold_cells.rst

hold-margin:
	mkdir -p $(HOLD_WORK)
	for mode in func shift; do \
	  $(HOLD_ENV) PLCR_ODB=$(FLOW_RESULTS)/5_1_grt.odb PLCR_MODE=$$mode PLCR_HOLD_OUT=$(HOLD_WORK)/estimate_$$mode.tsv \
	    $(HOLD_TCL) scripts/hold_margin.tcl > $(HOLD_WORK)/estimate_$$mode.log 2>&1 & \
	  $(HOLD_ENV) PLCR_ODB=$(FLOW_RESULTS)/6_final.odb PLCR_SPEF=$(FLOW_RESULTS)/6_final.spef PLCR_MODE=$$mode \
	    PLCR_HOLD_OUT=$(HOLD_WORK)/extracted_$$mode.tsv $(HOLD_TCL) scripts/hold_margin.tcl > $(HOLD_WORK)/extracted_$$mode.log 2>&1 & \
	done; wait
	set -o pipefail; for mode in func shift; do \
	  python3 scripts/hold_margin.py --estimate $(HOLD_WORK)/estimate_$$mode.tsv --extracted $(HOLD_WORK)/extracted_$$mode.tsv \
	    --run "$(HOLD_RUN), $$mode" || exit 1; echo; \
	done | tee $(HOLD_WORK)/hold_margin.rst
