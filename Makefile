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
# Full sign-off: the slew swaps on the routed database, every group in
# every mode, then the own checks
# ------------------------------------------------------------------
signoff: finish
	$(MAKE) --no-print-directory vt-swap; swap=$$?; \
	$(SIGNOFF) run $(CONFIG) -j 8 $(SIGNOFF_ARGS) --out build/signoff/full; status=$$?; \
	[ $$swap -eq 0 ] || status=1; \
	$(MAKE) --no-print-directory scan-chains || status=1; \
	$(MAKE) --no-print-directory handoff || status=1; \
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
