# ------------------------------------------------------------------
# test_results.mk  BIST and scan result runs on one netlist
# ------------------------------------------------------------------
# make test-results [TEST_NETLIST=FILE] [TEST_CHAINS=FILE] [TEST_OUT=DIR]
# Each run writes its log to TEST_OUT, and the target fails if any run
# failed or could not run. runs/test_results.rst records the results.
TEST_NETLIST ?= $(FINAL_RESULTS)/6_final.v
TEST_CHAINS  ?= $(dir $(TEST_NETLIST))scan_chains.txt
TEST_OUT     ?= build/test_results
TEST_THREADS  = 3

# one macro of each kind, by wrapper instance
TEST_FAULTS  = u_us.g_bank[5].u_bank u_ds.u_profile u_us.u_refund_ram

TEST_RTL    := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
TEST_SUPPORT = tb/plcr_sram_fault_pkg.sv $(sort $(wildcard model/sram/*.v)) model/cells/ICGx1_ASAP7_75t_L.v
TEST_CELLS   = $(TEST_OUT)/cells/asap7_cells.v

# Verilator as the signoff bench uses it, on at most TEST_THREADS threads
TEST_VERILATOR = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                 -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY --top-module plcr_bist_tb -o bench \
                 --x-initial unique --x-assign unique -j $(TEST_THREADS)

# test_sim LOG ARGUMENTS: a run passes when its last bench line is BENCH PASS
test_sim = ( ( $(2) ) > $(1) 2>&1; code=$$?; \
             last=$$(grep -E '^BENCH (PASS|FAIL)' $(1) | tail -1); \
             if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then echo "PASS  $(1)"; \
             else echo "FAIL  $(1) (exit $$code): $$(grep -m1 'BENCH FAIL' $(1))"; exit 1; fi )

.PHONY: test-results test-results-cases test-bist-rtl test-bist-gate test-scan-shift test-scan-x test-bist-map

# Every part runs, and the target fails if any of them failed.
test-results:
	@mkdir -p $(TEST_OUT); date -u > $(TEST_OUT)/date.txt; status=0; \
	for target in test-bist-map test-bist-rtl test-bist-gate test-scan-shift test-scan-x; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || status=1; \
	done; exit $$status

# ------------------------------------------------------------------
# BIST on the RTL
# ------------------------------------------------------------------
$(TEST_OUT)/rtl/obj/bench: $(TEST_SUPPORT) $(TEST_RTL) tb/plcr_bist_tb.sv
	@mkdir -p $(TEST_OUT)/rtl
	$(TEST_VERILATOR) --Mdir $(TEST_OUT)/rtl/obj $(TEST_SUPPORT) $(TEST_RTL) tb/plcr_bist_tb.sv \
	  > $(TEST_OUT)/rtl/build.log 2>&1 || { echo "FAIL  RTL bench build, see $(TEST_OUT)/rtl/build.log"; exit 1; }

test-bist-rtl: $(TEST_OUT)/rtl/obj/bench
	@status=0; \
	$(call test_sim,$(TEST_OUT)/rtl/bist.log,$< +period_ns=1) || status=1; \
	$(call test_sim,$(TEST_OUT)/rtl/bist_fault_all.log,$< +fault=all +period_ns=1) || status=1; \
	grep -h '^FIGURE\|no fault\|fault in' $(TEST_OUT)/rtl/bist*.log; exit $$status

# ------------------------------------------------------------------
# BIST on the netlist
# ------------------------------------------------------------------
# Kit cell models of three flavours (scripts/cell_models.py), the
# project's SRAM and clock gate models, and one random start.
$(TEST_CELLS): scripts/cell_models.py
	python3 -c 'import sys; sys.dont_write_bytecode = True; sys.path.insert(0, "scripts"); \
	  import cell_models; cell_models.build(sys.argv[1])' $@

$(TEST_OUT)/gate/obj/bench: $(TEST_NETLIST) $(TEST_CELLS) $(TEST_SUPPORT) tb/plcr_bist_tb.sv
	@mkdir -p $(TEST_OUT)/gate
	@echo "netlist $(TEST_NETLIST), $$(date -u -r $(TEST_NETLIST))" > $(TEST_OUT)/gate/netlist.txt
	$(TEST_VERILATOR) --Mdir $(TEST_OUT)/gate/obj $(TEST_SUPPORT) $(TEST_CELLS) $(TEST_NETLIST) tb/plcr_bist_tb.sv \
	  > $(TEST_OUT)/gate/build.log 2>&1 || { echo "FAIL  netlist bench build, see $(TEST_OUT)/gate/build.log"; exit 1; }

TEST_GATE_START = +verilator+rand+reset+2 +verilator+seed+1 +period_ns=1

test-bist-gate: $(TEST_OUT)/gate/obj/bench
	@status=0; \
	$(call test_sim,$(TEST_OUT)/gate/bist.log,$< $(TEST_GATE_START)) || status=1; \
	set -f; for fault in $(TEST_FAULTS); do \
	  log=$(TEST_OUT)/gate/bist_fault_$$(echo $$fault | tr -c 'a-z0-9_\n' '_').log; \
	  $(call test_sim,$$log,$< "+fault=$$fault" $(TEST_GATE_START)) || status=1; \
	done; set +f; \
	grep -h '^FIGURE\|no fault\|fault in' $(TEST_OUT)/gate/bist*.log; exit $$status

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------
# scan_shift.py keeps its work under own_check.BUILD, which is moved
# here to the output folder.
TEST_OWN = python3 -c 'import sys, pathlib; sys.dont_write_bytecode = True; sys.path.insert(0, "scripts"); \
           import own_check; own_check.BUILD = pathlib.Path(sys.argv[1]).resolve(); \
           sys.argv = sys.argv[2:]; import runpy; runpy.run_path(sys.argv[0], run_name="__main__")' $(TEST_OUT)

test-scan-shift:
	@mkdir -p $(TEST_OUT); \
	PLCR_PENDING=/dev/null $(TEST_OWN) scripts/scan_shift.py --netlist $(TEST_NETLIST) --order $(TEST_CHAINS) \
	  > $(TEST_OUT)/scan_shift.log 2>&1; status=$$?; grep -E '^(PASS|MISS|NOTE)  |^scan_shift: ' $(TEST_OUT)/scan_shift.log; exit $$status

test-scan-x:
	@mkdir -p $(TEST_OUT); \
	python3 scripts/test_scan_x.py --netlist $(TEST_NETLIST) --chains $(TEST_CHAINS) --out $(TEST_OUT)/scan_x \
	  > $(TEST_OUT)/scan_x.log 2>&1; status=$$?; grep -E '^(PASS|MISS|NOTE)  |^scan_x: ' $(TEST_OUT)/scan_x.log; exit $$status

# ------------------------------------------------------------------
# BIST register map
# ------------------------------------------------------------------
test-bist-map:
	@mkdir -p $(TEST_OUT); \
	python3 scripts/check_bist_map.py > $(TEST_OUT)/bist_map.log 2>&1; status=$$?; cat $(TEST_OUT)/bist_map.log; exit $$status

# ------------------------------------------------------------------
# Bad inputs
# ------------------------------------------------------------------
# Each check must name its bad input from tests/cases in its log and fail.
# The BIST bench runs on a copy of the RTL with the directions of
# BIST_FAIL swapped, which check_bist_map.py also reads.
test_case = ( mkdir -p $(TEST_OUT)/cases; ( $(2) ) > $(TEST_OUT)/cases/$(1).log 2>&1; code=$$?; \
              if grep -q 'tests/cases/' $(TEST_OUT)/cases/$(1).log && grep -qE '$(3)' $(TEST_OUT)/cases/$(1).log \
                 && ! grep -qE '$(4)' $(TEST_OUT)/cases/$(1).log; then \
                echo "$(1): fails on its bad input (exit $$code): $$(grep -m1 -E '$(3)' $(TEST_OUT)/cases/$(1).log)"; \
              else echo "$(1): does not fail on its bad input (exit $$code)"; exit 1; fi )

TEST_SWAP     = tests/cases/bist_map_swapped_rtl.patch
TEST_SWAP_RTL = $(TEST_OUT)/cases/rtl_swapped

$(TEST_SWAP_RTL)/obj/bench: $(TEST_SUPPORT) $(TEST_RTL) tb/plcr_bist_tb.sv $(TEST_SWAP)
	@rm -rf $(TEST_SWAP_RTL); mkdir -p $(TEST_SWAP_RTL); cp --parents $(TEST_RTL) $(TEST_SWAP_RTL)
	patch -p1 -d $(TEST_SWAP_RTL) -i $(CURDIR)/$(TEST_SWAP)
	$(TEST_VERILATOR) --Mdir $(TEST_SWAP_RTL)/obj $(TEST_SUPPORT) $(addprefix $(TEST_SWAP_RTL)/,$(TEST_RTL)) \
	  tb/plcr_bist_tb.sv > $(TEST_SWAP_RTL)/build.log 2>&1

test-results-cases: $(TEST_SWAP_RTL)/obj/bench
	@status=0; \
	$(call test_case,bist_map_doc,python3 scripts/check_bist_map.py --doc tests/cases/bist_map_swapped.rst,^MISS,^PASS) || status=1; \
	$(call test_case,bist_map_rtl,python3 scripts/check_bist_map.py --patch $(TEST_SWAP),^MISS,^PASS) || status=1; \
	$(call test_case,bist_bench,echo "bad input $(TEST_SWAP)"; $< +fault=all +period_ns=1,^BENCH FAIL,^BENCH PASS) || status=1; \
	$(call test_case,scan_x,python3 scripts/test_scan_x.py --netlist $(TEST_NETLIST) --chains $(TEST_CHAINS) \
	  --out $(TEST_OUT)/cases/scan_x --case tests/cases/scan_x_unmasked_macro.txt,^MISS,^PASS) || status=1; \
	exit $$status
