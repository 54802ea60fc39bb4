# ------------------------------------------------------------------
# checks.mk  Own sign-off checks beside the signoff command
# ------------------------------------------------------------------
# Each check reads what the flow has built (the final database and
# netlist once they exist, else the latest stage) and prints PASS, OPEN
# and MISS lines. The full log of each is build/own_checks/NAME.log.
OWN_ENV      = FLOW_HOME=$(or $(FLOW_HOME),/opt/orfs/flow) TMPDIR=/tmp
OWN_OPENROAD = $(OWN_ENV) openroad -no_init -no_splash -threads 3 -exit
OWN_PYTHON   = $(OWN_ENV) python3
OWN_LOGS     = build/own_checks
OWN_CHECKS   = check-scan-shift check-reset-x check-macro-slack check-slvt-share \
               check-ir-bist check-outline check-port-skew

# run NAME COMMAND: the full log to a file, the verdict lines to the terminal
own_run = mkdir -p $(OWN_LOGS); ( $(2) ) > $(OWN_LOGS)/$(1).log 2>&1; status=$$?; \
          grep -E '^(PASS|OPEN|MISS|NOTE)  |^$(1): ' $(OWN_LOGS)/$(1).log; exit $$status

.PHONY: own-checks own-checks-cases $(OWN_CHECKS)

# Every check runs, and the target fails if any of them missed.
own-checks:
	@status=0; for target in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || status=1; \
	done; exit $$status

check-scan-shift:
	@$(call own_run,scan_shift,$(OWN_PYTHON) scripts/scan_shift.py)

check-reset-x:
	@$(call own_run,reset_x,$(OWN_PYTHON) scripts/reset_x.py)

check-macro-slack:
	@$(call own_run,macro_slack,$(OWN_OPENROAD) scripts/macro_slack.tcl)

check-slvt-share:
	@$(call own_run,slvt_share,$(OWN_OPENROAD) scripts/slvt_share.tcl)

# The BIST activity comes from a gate-level simulation of the same netlist,
# and ir_bist.tcl misses when there is none.
check-ir-bist:
	@$(call own_run,ir_bist,$(OWN_PYTHON) scripts/bist_activity.py; $(OWN_OPENROAD) scripts/ir_bist.tcl)

check-outline:
	@$(call own_run,outline,$(OWN_OPENROAD) scripts/outline.tcl)

check-port-skew:
	@$(call own_run,port_skew,$(OWN_OPENROAD) scripts/port_skew.tcl)

# ------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------
# The abstract and the timing models of make handoff, read back against
# the synthesized netlist's ports. signoff judges the database that they
# come from, not these files.
OWN_CHECKS  += check-lef check-liberty
OWN_STA      = $(OWN_ENV) sta -no_init -no_splash -exit
OWN_HANDOFF  = PLCR_NETLIST=$(FINAL_RESULTS)/1_2_yosys.v PLCR_LEF=$(HANDOFF_DIR)/plcr.lef \
               PLCR_LIB_SS=$(HANDOFF_DIR)/plcr_SS.lib PLCR_LIB_FF=$(HANDOFF_DIR)/plcr_FF.lib

.PHONY: check-lef check-liberty

check-lef:
	@$(call own_run,lef,$(OWN_HANDOFF) $(OWN_OPENROAD) scripts/check_lef.tcl)

check-liberty:
	@$(call own_run,liberty,$(OWN_HANDOFF) $(OWN_STA) scripts/check_liberty.tcl)

# ------------------------------------------------------------------
# Bad inputs
# ------------------------------------------------------------------
# Each check must apply its bad input from tests/cases (its log names the
# case) and miss. signoff/pending is not read here, so that an open item
# cannot hide the miss. The scan and clock tree cases need a database
# with chains and a tree.
own_case = ( mkdir -p $(OWN_LOGS); ( export PLCR_PENDING=/dev/null; $(2) ) > $(OWN_LOGS)/$(1)_case.log 2>&1; status=$$?; \
             grep -E '^MISS  ' $(OWN_LOGS)/$(1)_case.log; \
             if ! grep -q 'tests/cases/' $(OWN_LOGS)/$(1)_case.log; then \
               echo "$(1): could not apply its bad input"; exit 1; \
             elif [ $$status -eq 1 ] && grep -q '^MISS  ' $(OWN_LOGS)/$(1)_case.log; then \
               echo "$(1): misses its bad input"; \
             else \
               echo "$(1): does not miss its bad input (exit $$status)"; exit 1; \
             fi )

own-checks-cases:
	@status=0; \
	$(call own_case,scan_shift,$(OWN_PYTHON) scripts/scan_shift.py --break tests/cases/scan_shift_broken_chain.txt) || status=1; \
	$(call own_case,reset_x,$(OWN_PYTHON) scripts/reset_x.py --patch tests/cases/reset_x_running_no_reset.patch) || status=1; \
	$(call own_case,macro_slack,PLCR_SDC=tests/cases/macro_slack_slow_sram.tcl $(OWN_OPENROAD) scripts/macro_slack.tcl) || status=1; \
	$(call own_case,slvt_share,PLCR_SWAP=tests/cases/slvt_share_swap.txt $(OWN_OPENROAD) scripts/slvt_share.tcl) || status=1; \
	$(call own_case,ir_bist,$(OWN_PYTHON) scripts/bist_activity.py; PLCR_FEED=tests/cases/ir_bist_sparse_feed.txt $(OWN_OPENROAD) scripts/ir_bist.tcl) || status=1; \
	$(call own_case,outline,PLCR_CONFIG=tests/cases/outline_bad.mk $(OWN_OPENROAD) scripts/outline.tcl) || status=1; \
	$(call own_case,port_skew,PLCR_UNCLOCKED=tests/cases/port_skew_unclocked.txt $(OWN_OPENROAD) scripts/port_skew.tcl) || status=1; \
	$(call own_case,lef,$(OWN_HANDOFF) PLCR_LEF=tests/cases/lef_bad.lef $(OWN_OPENROAD) scripts/check_lef.tcl) || status=1; \
	$(call own_case,liberty,$(OWN_HANDOFF) PLCR_LIB_FF=tests/cases/liberty_bad.lib $(OWN_STA) scripts/check_liberty.tcl) || status=1; \
	exit $$status
