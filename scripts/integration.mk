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
