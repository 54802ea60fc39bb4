# ------------------------------------------------------------------
# Makefile  Build, test and sign-off targets of plcr
# ------------------------------------------------------------------
SHELL    := /bin/bash
SIGNOFF  ?= signoff
CONFIG   := signoff/plcr.toml

include flow/flow.mk
include scripts/checks.mk
include scripts/test_results.mk
include scripts/integration.mk
include flow/handoff.mk

.PHONY: all ci check-function early cases model clean signoff

all: place

# ------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------
# The function checks and the flow run side by side (make -j2 ci).
ci: check-function early check-floorplan

check-function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/function

early: place
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_RESULTS)/3_place.odb -j 4

# ------------------------------------------------------------------
# Full sign-off: the slew swaps on the routed database, the hand-off views
# from sign-off's extraction, every group in every mode (the committed
# views among them, [[rebuilt]]), then the own checks
# ------------------------------------------------------------------
# The views need sign-off's parasitics, and the full run compares them with
# the committed ones, so a run of the parasitics check alone comes first;
# its extraction equals the full run's.
EXTRACT = build/signoff/extract
signoff: finish
	$(MAKE) --no-print-directory vt-swap; swap=$$?; \
	$(SIGNOFF) run $(CONFIG) --only parasitics -j 8 --out $(EXTRACT) || swap=1; \
	$(MAKE) --no-print-directory handoff-views HANDOFF_PARASITICS=$(EXTRACT)/parasitics || swap=1; \
	$(SIGNOFF) run $(CONFIG) -j 8 $(SIGNOFF_ARGS) --out build/signoff/full; status=$$?; \
	[ $$swap -eq 0 ] || status=1; \
	$(MAKE) --no-print-directory scan-chains || status=1; \
	parasitics=$(EXTRACT)/parasitics; [ -f $$parasitics/SS.spef ] || parasitics=build/signoff/full/parasitics; \
	$(MAKE) --no-print-directory handoff HANDOFF_PARASITICS=$$parasitics \
	  HANDOFF_REPORT=build/signoff/full/report.json || status=1; \
	$(MAKE) --no-print-directory test-results || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; exit $$status

# ------------------------------------------------------------------
# Models and directed cases
# ------------------------------------------------------------------
cases:
	python3 model/make_cases.py

model:
	scripts/run_murphi.sh

clean:
	rm -rf build/flow build/signoff
