# ============================================================================
# Makefile
# Build, check and sign-off entry points of delphos-smap
# ============================================================================

SHELL       := /bin/bash
BUILD       := build
THREADS     ?= 8

# The benches outside the sign-off command run core_clk at the design's period
CORE_PERIOD_NS := $(shell python3 -c 'import json; print(next(c["period_ns"] for c in json.load(open("design.json"))["clocks"] if c["port"] == "core_clk"))')
$(if $(CORE_PERIOD_NS),,$(error design.json gives no period for core_clk))

.PHONY: all help
all: place

help:
	@echo "make sim         quick testbench runs in the simulator"
	@echo "make bench       sign-off lock, design and bench checks"
	@echo "make regions     region enable checks on the RTL"
	@echo "make gates gates-faults   memory gate checks on the RTL, and their planted faults"
	@echo "make gates       memory clock gate checks on the RTL"
	@echo "make synth       synthesis"
	@echo "make floorplan   floorplan, macros, pins and power grid"
	@echo "make place       placement with scan flops"
	@echo "make scan cts route   scan chains, clock trunk and trees, routing"
	@echo "make eco         repair and incremental routing of the routed layout, final DEF, netlist and SPEF"
	@echo "make final       GDS and picture of the final layout"
	@echo "make check-route check-route-cases   routed slack, limits and router violations, and the check's bad cases"
	@echo "make trunk-report final-trunk-report   trunk figures at SS and FF"
	@echo "make scan-sim scan-sim-cases   scan shift simulation through every chain, and fh_rst_n held low, which must fail"
	@echo "make equiv       equivalence of the final netlist with the RTL"
	@echo "make reset-bypass reset-bypass-cases   proof that the reset pins reach only their synchronizers in functional mode, and its bad case"
	@echo "make views check-views   hand-off views (LEF, Liberty, netlist, SPEF, GDS, SDC, trunk reports) and their check"
	@echo "make check-sdc MODE=func, make check-model CORNER=ss   one mode or corner of the view check"
	@echo "make check-spares check-spares-cases   spare groups and revision ties against the plan, and the bad case"
	@echo "make spare-table SPARE_RUN=rNN   the spare group table of the integration notes"
	@echo "make stamp-flag-case   a change of a kept flag alone must rerun the next stage"
	@echo "make metal-eco [METAL_EDITS=...] [METAL_BASE=...]   metal-only ECO on a release's routed database (default: the trial)"
	@echo "make metal-signoff metal-eco-cases   sign-off of the trial's result, and the moved-cell case that must fail"
	@echo "make early       early sign-off on the placed DEF"
	@echo "make worst-paths ten worst setup (SS) and hold (FF) paths of each mode"
	@echo "make leakage    standard cell and macro leakage of the final layout at SS and TT"
	@echo "make power-table power-table-cases   workload power of the sign-off run by unit and class, and the check's bad case"
	@echo "make check-floorplan check-floorplan-cases   floorplan and scan targets, and the bad floorplans"
	@echo "make check-bumps check-bumps-cases   bump sites of the power sources, and the first outline's sites"
	@echo "make mute-resets mute-resets-faults   MUTE across the three resets, and its planted faults"
	@echo "make immediate-mute immediate-mute-faults   the immediate chain mute against its bounds, and its planted designs"
	@echo "make xcheck xcheck-cases   the four-state reset check, and a register left without reset"
	@echo "make ring-frame ring-frame-faults   ring frames across the release of a ring reset, and its planted faults"
	@echo "make product-check product-check-faults   the lane product terms against exact products, and its planted faults"
	@echo "make lane-record lane-record-faults lane-record-mutant   a lane's record path, its planted faults, and the drawn mutant that it must pass"
	@echo "make regions-faults   planted faults of the region enables, each of which the region bench must catch"
	@echo "make credit-loop-case   a credit loop too long for the required rate, which the credit loop run must fail"
	@echo "make check-footprint check-footprint-cases   abstract and bump sites against release 2.0's, and a moved pin and bump"
	@echo "make grade-timing grade-power grade-cases   timing and workload power of the final layout at 1474.56 MHz, the slower grade, and the bad cases"
	@echo "make path-classes STAGE=place   late endpoints of a stage by unit and pipeline stage"
	@echo "make excepted-endpoints [EXCEPT_MODE=shift] excepted-endpoints-cases   endpoints of each path exception against the sign-off record, and bad records"
	@echo "make cell-extent [EXTENT_CELLS=...] [EXTENT_DEF=...]   where a unit's cells stand, by band of the floorplan"
	@echo "make model       protocol model checks"
	@echo "make ci          what CI runs, its steps side by side as ci/steps.txt lists them"
	@echo "make ci-cases    a failing step and the step waiting for it, which the CI report must fail"
	@echo "make signoff     the whole sign-off and the project's own checks"

include tools/tools.mk
include flow/flow.mk
include formal/model.mk
include tools/sim.mk

# ---------------------------------------------------------------- sign-off checks
SIGNOFF      := signoff run signoff/smap.toml
CI_FUNCTION  ?= lock,design,bench,coverage,mutants

.PHONY: bench ci signoff
bench:
	$(SIGNOFF) --only $(CI_FUNCTION) --out $(BUILD)/signoff/function

# ---------------------------------------------------------------- region checks
# The region bench probes the RTL by its names, and the sign-off command runs
# its mutants on a netlist without them, so this bench runs here on the RTL.
REGION_BUILD := $(BUILD)/regions
REGION_RTL    = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
REGION_BENCH  = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))') \
                tb/smap_region_checker.sv tb/smap_region_tb.sv
REGION_RUNS   = $(shell python3 -c 'import json; print("\n".join(r.replace(" ", ",") for r in json.load(open("design.json"))["bench"]["plusargs"]))')

.PHONY: regions
regions:
	@mkdir -p $(REGION_BUILD)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j 4 \
	  --top-module smap_region_tb -Itb -Imodel -Irtl --Mdir $(REGION_BUILD)/obj -o bench \
	  sim/*.sv $(REGION_RTL) $(REGION_BENCH) > $(REGION_BUILD)/build.log 2>&1 \
	  || { tail -20 $(REGION_BUILD)/build.log; exit 1; }
	@failed=0; for run in $(REGION_RUNS); do \
	  log=$(REGION_BUILD)/$$(echo $$run | tr '+=,' '___').log; \
	  if $(REGION_BUILD)/obj/bench $$(echo $$run | tr ',' ' ') +period_ns=$(CORE_PERIOD_NS) > $$log 2>&1 \
	     && grep -q "region checks armed" $$log && grep "^BENCH" $$log | tail -1 | grep -q "BENCH PASS"; then echo "PASS $$run"; \
	  else echo "FAIL $$run ($$log)"; grep -m 3 "^ERROR" $$log; failed=$$((failed + 1)); fi; \
	done; test $$failed -eq 0

# Every bad input of tests/cases must make the region bench fail, each in its
# own scratch copy of the tree. Three copies run at a time, each judged in
# a result file of its own.
REGION_FAULTS := $(wildcard tests/cases/region_*.patch)
REGION_FAULT_RESULTS := $(patsubst tests/cases/%.patch,$(REGION_BUILD)/faults/%.result,$(REGION_FAULTS))

.PHONY: regions-faults
regions-faults:
	@rm -f $(REGION_FAULT_RESULTS); $(MAKE) --no-print-directory -j 3 $(REGION_FAULT_RESULTS); \
	cat $(REGION_FAULT_RESULTS) /dev/null; \
	caught=$$(cat $(REGION_FAULT_RESULTS) /dev/null | grep -c '^CAUGHT'); \
	echo "regions-faults: $$caught caught of $(words $(REGION_FAULTS))"; \
	test $$caught -eq $(words $(REGION_FAULTS)) -a $$caught -gt 0

$(REGION_BUILD)/faults/%.result: tests/cases/%.patch
	@copy=$(REGION_BUILD)/faults/$*; rm -rf $$copy; mkdir -p $$copy/build; \
	git ls-files | rsync -a --files-from=- . $$copy; \
	if ! patch -s -d $$copy -p1 < $<; then echo "BROKEN $<" > $@; \
	elif $(MAKE) --no-print-directory -C $$copy regions > $$copy.log 2>&1; then echo "MISSED $<" > $@; \
	else echo "CAUGHT $<: $$(grep -h -m 1 'region R' $$copy/build/regions/*.log | head -1 | sed 's/.*\]: //')" > $@; fi

# The credit loop run must fail on a loop longer than the block's own rate
# allows. The scratch copy makes that run alone.
CREDIT_LOOP_CASE := tests/cases/credit_loop_slow.patch
CREDIT_LOOP_FAIL := '^ERROR .*with the credit loop at'

.PHONY: credit-loop-case
credit-loop-case:
	@copy=$(REGION_BUILD)/credit_loop_case; rm -rf $$copy; mkdir -p $$copy/build; \
	git ls-files --cached --others --exclude-standard | rsync -a --files-from=- . $$copy; \
	if ! patch -s -d $$copy -p1 < $(CREDIT_LOOP_CASE); then echo "BROKEN $(CREDIT_LOOP_CASE): does not apply"; exit 1; \
	elif $(MAKE) --no-print-directory -C $$copy regions REGION_RUNS=+test=credit_loop,+seed=3 > $$copy.log 2>&1; then \
	  echo "MISSED $(CREDIT_LOOP_CASE): $$(grep -h -m 1 'credit loop .* cycles:' $$copy/build/regions/*.log | sed 's/.*\]: //')"; exit 1; \
	elif ! grep -q $(CREDIT_LOOP_FAIL) $$copy/build/regions/*.log; then \
	  echo "BROKEN $(CREDIT_LOOP_CASE): no rate failure ($$copy.log)"; exit 1; \
	else echo "CAUGHT $(CREDIT_LOOP_CASE): $$(grep -h -m 1 $(CREDIT_LOOP_FAIL) $$copy/build/regions/*.log | sed 's/.*\]: //')"; fi

# ---------------------------------------------------------------- memory gate checks
# Like the region bench, the memory gate bench probes the RTL by its names.
GATE_BUILD := $(BUILD)/gates
GATE_BENCH  = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))') \
              tb/smap_memory_gate_checker.sv tb/smap_memory_gate_tb.sv

.PHONY: gates
gates:
	@mkdir -p $(GATE_BUILD)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j 4 \
	  --top-module smap_memory_gate_tb -Itb -Imodel -Irtl --Mdir $(GATE_BUILD)/obj -o bench \
	  sim/*.sv $(REGION_RTL) $(GATE_BENCH) > $(GATE_BUILD)/build.log 2>&1 \
	  || { tail -20 $(GATE_BUILD)/build.log; exit 1; }
	@failed=0; for run in $(REGION_RUNS); do \
	  log=$(GATE_BUILD)/$$(echo $$run | tr '+=,' '___').log; \
	  if $(GATE_BUILD)/obj/bench $$(echo $$run | tr ',' ' ') +period_ns=$(CORE_PERIOD_NS) > $$log 2>&1 \
	     && grep -q "memory gate checks armed" $$log && grep "^BENCH" $$log | tail -1 | grep -q "BENCH PASS"; then echo "PASS $$run"; \
	  else echo "FAIL $$run ($$log)"; grep -m 3 "^ERROR" $$log; failed=$$((failed + 1)); fi; \
	done; test $$failed -eq 0

# Every memory gate fault of tests/cases must make the memory gate bench
# fail, each in its own scratch copy of the tree.
GATE_FAULTS := $(wildcard tests/cases/gate_*.patch)
GATE_FAULT_RESULTS := $(patsubst tests/cases/%.patch,$(GATE_BUILD)/faults/%.result,$(GATE_FAULTS))

.PHONY: gates-faults
gates-faults:
	@rm -f $(GATE_FAULT_RESULTS); $(MAKE) --no-print-directory -j 3 $(GATE_FAULT_RESULTS); \
	cat $(GATE_FAULT_RESULTS) /dev/null; \
	caught=$$(cat $(GATE_FAULT_RESULTS) /dev/null | grep -c '^CAUGHT'); \
	echo "gates-faults: $$caught caught of $(words $(GATE_FAULTS))"; \
	test $$caught -eq $(words $(GATE_FAULTS)) -a $$caught -gt 0

$(GATE_BUILD)/faults/%.result: tests/cases/%.patch
	@copy=$(GATE_BUILD)/faults/$*; rm -rf $$copy; mkdir -p $$copy/build; \
	git ls-files | rsync -a --files-from=- . $$copy; \
	if ! patch -s -d $$copy -p1 < $<; then echo "BROKEN $<" > $@; \
	elif $(MAKE) --no-print-directory -C $$copy gates > $$copy.log 2>&1; then echo "MISSED $<" > $@; \
	else echo "CAUGHT $<: $$(grep -h -m 1 -E '^ERROR|Assertion failed' $$copy/build/gates/*.log | head -1 \
	  | sed -e 's/.*\]: //' -e 's/.*Assertion failed in [^ ]*\.\([^.]*\): .*/RTL assertion \1/')" > $@; fi

# ---------------------------------------------------------------- four-state check case
# The core copy of the immediate mute without its core reset, in a scratch
# copy of the tree: the four-state check must fail on it.
XCHECK_CASE := tests/cases/xcheck_immediate_copy_unreset.patch

.PHONY: xcheck-cases
xcheck-cases: $(XCHECK_CASE)
	@copy=$(BUILD)/xcheck_case; rm -rf $$copy && mkdir -p $$copy/build; \
	git ls-files | rsync -a --files-from=- . $$copy; \
	if ! patch -s -d $$copy -p1 < $(XCHECK_CASE); then echo "BROKEN $(XCHECK_CASE): does not apply"; exit 1; \
	elif $(MAKE) --no-print-directory -C $$copy xcheck > $$copy.log 2>&1; then echo "MISSED $(XCHECK_CASE): xcheck passed"; exit 1; \
	elif ! grep -q "cfg_immediate" $$copy.log $$copy/build/sim/xcheck.log 2>/dev/null; then \
	  echo "BROKEN $(XCHECK_CASE): xcheck failed for another reason ($$copy.log)"; exit 1; \
	else echo "CAUGHT $(XCHECK_CASE): $$(grep -h -m 1 'cfg_immediate' $$copy/build/sim/xcheck.log $$copy.log | cut -c 1-160)"; fi

# ---------------------------------------------------------------- power table
# Workload power of a sign-off run by unit and class. The bad case is a run
# whose instance powers disagree with its class figures, which must fail.
POWER_RUN ?= $(BUILD)/signoff/smap

.PHONY: power-table power-table-cases
power-table:
	tclsh flow/power_table.tcl $(POWER_RUN) > $(BUILD)/signoff/power_table.txt || { cat $(BUILD)/signoff/power_table.txt; exit 1; }
	@cat $(BUILD)/signoff/power_table.txt

power-table-cases:
	@if tclsh flow/power_table.tcl tests/cases/power_run_mismatch > /dev/null 2> $(BUILD)/power_table_case.log; then \
	  echo "MISSED tests/cases/power_run_mismatch"; exit 1; \
	elif grep -q "power_table: FAIL" $(BUILD)/power_table_case.log; then \
	  echo "CAUGHT tests/cases/power_run_mismatch: $$(cat $(BUILD)/power_table_case.log)"; \
	else echo "BROKEN tests/cases/power_run_mismatch"; cat $(BUILD)/power_table_case.log; exit 1; fi

# The whole sign-off and every check that it does not make, on a full
# rebuild from the RTL: the RTL benches with their planted faults, the
# layout and its stage checks, the hand-off views, the sign-off command and
# the project's own figures of its run.
SIGNOFF_STEPS := regions regions-faults credit-loop-case gates gates-faults xcheck xcheck-cases mute-resets mute-resets-faults \
                 ring-frame ring-frame-faults product-check product-check-faults lane-record lane-record-faults \
                 lane-record-mutant immediate-mute immediate-mute-faults eco check-route final check-floorplan \
                 check-floorplan-cases check-bumps check-bumps-cases check-slvt trunk-report final-trunk-report \
                 check-spares check-spares-cases scan-sim scan-sim-cases equiv reset-bypass reset-bypass-cases views check-views \
                 check-footprint check-footprint-cases worst-paths leakage grade-timing grade-cases full-signoff \
                 power-table grade-power metal-eco metal-eco-cases

# SIGNOFF_FLAGS=--record renews runs/signoff.csv. A release run
# (SIGNOFF_FLAGS=--release) compares its figures with that record, so the
# two flags go to separate runs.
SIGNOFF_FLAGS ?=

full-signoff: final
	signoff run signoff/smap.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/smap

signoff:
	@passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "==== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "==== $$step failed"; fi; \
	done; \
	echo "signoff: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ---------------------------------------------------------------- CI
# The steps and the steps that each waits for are listed in ci/steps.txt.
# Every step runs once those have passed, beside the others, each with its
# own log in build/ci, and the report at the end lists them all.
CI_STEP_LIST ?= ci/steps.txt
CI_THREADS   ?= 15

ci:
	python3 ci/run_steps.py $(CI_STEP_LIST) --threads $(CI_THREADS) --logs $(BUILD)/ci

# A step that fails must be reported as failed and the step waiting for it
# as not run, and the run must end with a failure.
CI_CASE := tests/cases/ci_steps_failed_wait.txt

.PHONY: ci-cases
ci-cases: ci/run_steps.py $(CI_CASE)
	@python3 ci/run_steps.py $(CI_CASE) --threads $(CI_THREADS) \
	  --logs $(BUILD)/ci_case > $(BUILD)/ci_case.log 2>&1; status=$$?; \
	if [ $$status -eq 0 ]; then echo "MISSED $(CI_CASE): the run passed"; exit 1; \
	elif grep -q "^ci-planted-failure  *FAIL .* exit 2" $(BUILD)/ci_case.log \
	     && grep -q "^check-route-cases  *FAIL .*not run, waits for ci-planted-failure" $(BUILD)/ci_case.log \
	     && grep -q "^help  *PASS" $(BUILD)/ci_case.log && tail -1 $(BUILD)/ci_case.log | grep -qx "ci: 1 passed, 2 failed"; then \
	  echo "CAUGHT $(CI_CASE): exit $$status, $$(tail -1 $(BUILD)/ci_case.log)"; \
	else echo "BROKEN $(CI_CASE): exit $$status"; tail -20 $(BUILD)/ci_case.log; exit 1; fi
