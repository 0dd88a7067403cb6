# ============================================================================
# sim.mk
# Simulator rules: reset check, bench runs and scan flush
# ============================================================================

SIMULATOR    := poppy
SIM_BUILD    := $(BUILD)/sim
SIM_RTL       = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SIM_BENCH     = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
SIM_RUNS      = $(shell python3 -c 'import json; print("\n".join(r.replace(" ", ",") for r in json.load(open("design.json"))["bench"]["plusargs"]))')

.PHONY: xcheck sim

# Four-state simulation: no control output may be unknown once every reset
# has been held for its minimum length.
xcheck:
	@mkdir -p $(SIM_BUILD)
	$(SIMULATOR) sim --threads 4 --build-threads 4 $(SIM_RTL) sim/*.sv tb/smap_xcheck_tb.sv --top smap_xcheck_tb \
	  +period_ns=$(CORE_PERIOD_NS) \
	  > $(SIM_BUILD)/xcheck.log 2>&1 || { tail -20 $(SIM_BUILD)/xcheck.log; exit 1; }
	@grep -q "XCHECK PASS" $(SIM_BUILD)/xcheck.log && echo "xcheck: PASS"

# Every bench run in the simulator, four-state, one log per run, on the
# design's bench and on the region bench.
SIM_REGION   := tb/smap_region_checker.sv tb/smap_region_tb.sv

sim:
	@mkdir -p $(SIM_BUILD)
	@failed=0; for top in smap_tb smap_region_tb; do for run in $(SIM_RUNS); do \
	  args=$$(echo $$run | tr ',' ' ' | sed 's/+verilator[^ ]*//'); \
	  log=$(SIM_BUILD)/$$top$$(echo $$run | tr '+=,' '___').log; \
	  if $(SIMULATOR) sim --threads 4 --build-threads 4 -Itb $(SIM_RTL) sim/*.sv $(SIM_BENCH) $(SIM_REGION) \
	       --top $$top $$args +period_ns=$(CORE_PERIOD_NS) > $$log 2>&1 \
	     && tail -1 $$log | grep -q "BENCH PASS"; then echo "PASS $$top $$run"; \
	  else echo "FAIL $$top $$run ($$log)"; failed=$$((failed + 1)); fi; \
	done; done; test $$failed -eq 0

# ---------------------------------------------------------------- scan shift
# The chains are flushed in the routed netlist once routing has written one,
# else in the netlist of the scan stage. The kit's cell models are read where
# they are installed.
SCAN_SIM_BUILD   := $(SIM_BUILD)/scan
SCAN_SIM_NETLIST := $(if $(wildcard $(SMAP_BUILD)/final/smap.v),$(SMAP_BUILD)/final/smap.v,$(SMAP_BUILD)/scan/smap.v)
SCAN_KIT_MODELS   = $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)

.PHONY: scan-sim

$(SMAP_BUILD)/scan/smap.v: $(SMAP_BUILD)/scan/smap.odb flow/write_netlist.tcl
	$(call run_layout,flow/write_netlist.tcl,$(SMAP_BUILD)/scan/write_netlist.log)

$(SCAN_SIM_BUILD)/smap_scan_chains.svh $(SCAN_SIM_BUILD)/smap_scan_cells.v &: \
    $(if $(FINAL_GIVEN),,$(SMAP_BUILD)/scan/smap.odb) $(SCAN_SIM_NETLIST) tb/smap_scan_setup.py $(wildcard sim/*.sv)
	python3 tb/smap_scan_setup.py --chains $(SMAP_BUILD)/scan/chains.txt --netlist $(SCAN_SIM_NETLIST) \
	  --kit $(SCAN_KIT_MODELS) --models sim/*.sv --out $(SCAN_SIM_BUILD)

scan-sim: $(SCAN_SIM_NETLIST) $(SCAN_SIM_BUILD)/smap_scan_chains.svh $(SCAN_SIM_BUILD)/smap_scan_cells.v
	$(SIMULATOR) sim -nospecify --timescale 1ns/1ps -I$(SCAN_SIM_BUILD) $(addprefix -v ,$(SCAN_KIT_MODELS)) \
	  $(SCAN_SIM_BUILD)/smap_scan_cells.v sim/*.sv $(SCAN_SIM_NETLIST) tb/smap_scan_tb.sv --top smap_scan_tb \
	  > $(SCAN_SIM_BUILD)/scan_sim.log 2>&1 || { grep -v warning $(SCAN_SIM_BUILD)/scan_sim.log | tail -20; exit 1; }
	@grep "^chain" $(SCAN_SIM_BUILD)/scan_sim.log
	@tail -1 $(SCAN_SIM_BUILD)/scan_sim.log | grep "SCAN PASS"

# The bad case holds fh_rst_n low while the chains shift, which clears the
# fh reset synchronizer's flops over their scan multiplexer, so the chain
# that holds them must come out wrong.
SCAN_SIM_CASE := tests/cases/scan_fh_reset_low.patch

.PHONY: scan-sim-cases
scan-sim-cases: $(SCAN_SIM_NETLIST) $(SCAN_SIM_BUILD)/smap_scan_chains.svh $(SCAN_SIM_BUILD)/smap_scan_cells.v $(SCAN_SIM_CASE)
	@case=$(SCAN_SIM_BUILD)/case; rm -rf $$case && mkdir -p $$case; \
	if ! patch -s -o - tb/smap_scan_tb.sv < $(SCAN_SIM_CASE) > $$case/smap_scan_tb.sv; then \
	  echo "BROKEN $(SCAN_SIM_CASE): does not apply"; exit 1; fi; \
	if $(SIMULATOR) sim -nospecify --timescale 1ns/1ps -I$(SCAN_SIM_BUILD) $(addprefix -v ,$(SCAN_KIT_MODELS)) \
	     $(SCAN_SIM_BUILD)/smap_scan_cells.v sim/*.sv $(SCAN_SIM_NETLIST) $$case/smap_scan_tb.sv --top smap_scan_tb \
	     > $$case/scan_sim.log 2>&1; then echo "MISSED $(SCAN_SIM_CASE): the chains shifted"; exit 1; \
	elif grep -q "SCAN FAIL" $$case/scan_sim.log; then \
	  echo "CAUGHT $(SCAN_SIM_CASE): $$(grep -o 'SCAN FAIL.*' $$case/scan_sim.log | head -1)"; grep "bits wrong" $$case/scan_sim.log; \
	else echo "BROKEN $(SCAN_SIM_CASE): no result ($$case/scan_sim.log)"; exit 1; fi

# ---------------------------------------------------------------- MUTE across resets
# One run of the MUTE reset bench per reset, each judged by its last line.
MUTE_RESET_BUILD  := $(BUILD)/mute_resets
MUTE_RESET_KINDS  := core fh ring
MUTE_RESET_BENCH  := model/smap_model_pkg.sv tb/smap_tb_pkg.sv tb/smap_sender.sv \
                     tb/smap_egress_checker.sv tb/smap_ring_master.sv tb/smap_mute_reset_tb.sv
MUTE_RESET_FAULTS  = $(wildcard tests/cases/mute_reset_*.patch)
MUTE_RESET_STEP   := '^ERROR .*\]: step '

.PHONY: mute-resets mute-resets-faults

mute-resets:
	@mkdir -p $(MUTE_RESET_BUILD)
	@failed=0; for kind in $(MUTE_RESET_KINDS); do \
	  log=$(MUTE_RESET_BUILD)/$$kind.log; \
	  if $(SIMULATOR) sim --threads 4 --build-threads 4 -Itb $(SIM_RTL) sim/*.sv $(MUTE_RESET_BENCH) \
	       --top smap_mute_reset_tb +reset=$$kind +seed=1 +period_ns=$(CORE_PERIOD_NS) > $$log 2>&1 \
	     && tail -1 $$log | grep -q "^MUTE RESETS PASS"; then echo "PASS $$kind: $$(tail -1 $$log)"; \
	  else echo "FAIL $$kind ($$log): $$(grep -m 1 '^MUTE RESETS' $$log || echo 'no result line')"; \
	    { grep -m 3 $(MUTE_RESET_STEP) $$log || grep -m 3 -E '^ERROR|rror' $$log || tail -3 $$log; } | cut -c 1-200; \
	    failed=$$((failed + 1)); fi; \
	done; echo "mute-resets: $$failed of $(words $(MUTE_RESET_KINDS)) runs failed"; test $$failed -eq 0

# Each patch must apply to its own copy of the tree and make the bench fail
# there with its FAIL line; a copy that fails without one is BROKEN.
# Untracked files go into the copy too, so that an uncommitted bench runs.
mute-resets-faults:
	@caught=0; missed=0; for patch in $(MUTE_RESET_FAULTS); do \
	  copy=$(MUTE_RESET_BUILD)/faults/$$(basename $$patch .patch); rm -rf $$copy; mkdir -p $$copy/build; \
	  git ls-files --cached --others --exclude-standard | rsync -a --files-from=- . $$copy; \
	  if ! patch -s -d $$copy -p1 < $$patch; then echo "BROKEN $$patch: does not apply"; missed=$$((missed + 1)); \
	  elif $(MAKE) --no-print-directory -C $$copy mute-resets > $$copy.log 2>&1; then echo "MISSED $$patch"; missed=$$((missed + 1)); \
	  elif ! grep -q "^MUTE RESETS FAIL" $$copy/build/mute_resets/*.log; then \
	    echo "BROKEN $$patch: no bench result ($$copy.log)"; missed=$$((missed + 1)); \
	  else \
	    runs=$$(grep -l "^MUTE RESETS FAIL" $$copy/build/mute_resets/*.log | xargs -n 1 basename | sed 's/\.log$$//' | paste -s -d ,); \
	    first=$$({ grep -h -m 1 $(MUTE_RESET_STEP) $$copy/build/mute_resets/*.log; grep -h -m 1 '^ERROR' $$copy/build/mute_resets/*.log; } \
	      | head -1 | sed 's/.*\]: //'); \
	    echo "CAUGHT $$patch: $$runs failed, $$first"; caught=$$((caught + 1)); fi; \
	done; echo "mute-resets-faults: $$caught caught, $$missed missed"; test $$missed -eq 0 -a $$caught -gt 0

# ---------------------------------------------------------------- ring frames across a ring reset
# One run of the ring frame bench, judged by its last line.
RING_FRAME_BUILD  := $(BUILD)/ring_frame
RING_FRAME_BENCH  := bench/smap_ring_frame_tb.sv
RING_FRAME_FAULTS  = $(wildcard tests/cases/ring_frame_*.patch)

.PHONY: ring-frame ring-frame-faults

ring-frame:
	@mkdir -p $(RING_FRAME_BUILD)
	@log=$(RING_FRAME_BUILD)/ring_frame.log; \
	if $(SIMULATOR) sim --threads 4 --build-threads 4 $(SIM_RTL) sim/*.sv $(RING_FRAME_BENCH) \
	     --top smap_ring_frame_tb > $$log 2>&1 \
	   && tail -1 $$log | grep -q "^RING FRAME PASS"; then echo "ring-frame: $$(tail -1 $$log)"; \
	else echo "ring-frame: $$(grep -m 1 '^RING FRAME' $$log || echo 'RING FRAME FAIL no result line') ($$log)"; \
	  { grep -m 3 '^ERROR' $$log || tail -3 $$log; } | cut -c 1-200; exit 1; fi

# Each patch must apply to its own copy of the tree and make the bench fail
# there with its FAIL line; a copy that fails without one is BROKEN.
# Untracked files go into the copy too, so that an uncommitted bench runs.
ring-frame-faults:
	@caught=0; missed=0; for patch in $(RING_FRAME_FAULTS); do \
	  copy=$(RING_FRAME_BUILD)/faults/$$(basename $$patch .patch); rm -rf $$copy; mkdir -p $$copy/build; \
	  git ls-files --cached --others --exclude-standard | rsync -a --files-from=- . $$copy; \
	  if ! patch -s -d $$copy -p1 < $$patch; then echo "BROKEN $$patch: does not apply"; missed=$$((missed + 1)); \
	  elif $(MAKE) --no-print-directory -C $$copy ring-frame > $$copy.log 2>&1; then echo "MISSED $$patch"; missed=$$((missed + 1)); \
	  elif ! grep -q "^RING FRAME FAIL" $$copy/build/ring_frame/ring_frame.log; then \
	    echo "BROKEN $$patch: no bench result ($$copy.log)"; missed=$$((missed + 1)); \
	  else \
	    log=$$copy/build/ring_frame/ring_frame.log; \
	    echo "CAUGHT $$patch: $$(grep -m 1 -o '[0-9]* of [0-9]* cases failed' $$log), first: $$(grep -m 1 '^RING FRAME FAIL' $$log | cut -c 17-200)"; \
	    caught=$$((caught + 1)); fi; \
	done; echo "ring-frame-faults: $$caught caught, $$missed missed"; test $$missed -eq 0 -a $$caught -gt 0

# ---------------------------------------------------------------- lane product terms
# One run of the product bench on the product alone, judged by its last line.
PRODUCT_BUILD   := $(BUILD)/product
PRODUCT_SOURCES := rtl/smap_pkg.sv rtl/complex_product.sv bench/smap_product_tb.sv
PRODUCT_FAULTS   = $(wildcard tests/cases/product_*.patch)

.PHONY: product-check product-check-faults

product-check:
	@mkdir -p $(PRODUCT_BUILD)
	@log=$(PRODUCT_BUILD)/product.log; \
	if $(SIMULATOR) sim --threads 4 --build-threads 4 $(PRODUCT_SOURCES) --top smap_product_tb > $$log 2>&1 \
	   && tail -1 $$log | grep -q "^PRODUCT PASS"; then echo "product-check: $$(tail -1 $$log)"; \
	else echo "product-check: $$(grep -m 1 '^PRODUCT' $$log || echo 'PRODUCT FAIL no result line') ($$log)"; \
	  { grep -m 3 '^ERROR' $$log || tail -3 $$log; } | cut -c 1-200; exit 1; fi

# Each patch must apply to its own copy of the tree and make the bench fail
# there with its FAIL line; a copy that fails without one is BROKEN.
# Untracked files go into the copy too, so that an uncommitted bench runs.
product-check-faults:
	@caught=0; missed=0; for patch in $(PRODUCT_FAULTS); do \
	  copy=$(PRODUCT_BUILD)/faults/$$(basename $$patch .patch); rm -rf $$copy; mkdir -p $$copy/build; \
	  git ls-files --cached --others --exclude-standard | rsync -a --files-from=- . $$copy; \
	  if ! patch -s -d $$copy -p1 < $$patch; then echo "BROKEN $$patch: does not apply"; missed=$$((missed + 1)); \
	  elif $(MAKE) --no-print-directory -C $$copy product-check > $$copy.log 2>&1; then echo "MISSED $$patch"; missed=$$((missed + 1)); \
	  elif ! grep -q "^PRODUCT FAIL" $$copy/build/product/product.log; then \
	    echo "BROKEN $$patch: no bench result ($$copy.log)"; missed=$$((missed + 1)); \
	  else \
	    echo "CAUGHT $$patch: $$(grep -m 1 '^PRODUCT FAIL' $$copy/build/product/product.log | cut -c 14-200)"; \
	    caught=$$((caught + 1)); fi; \
	done; echo "product-check-faults: $$caught caught, $$missed missed"; test $$missed -eq 0 -a $$caught -gt 0

# ---------------------------------------------------------------- lane coefficient records
# One run of the record bench on a lane and its memory, judged by its last
# line and by the simulator's exit status, which a failed lane assertion sets.
LANE_RECORD_BUILD   := $(BUILD)/lane_record
LANE_RECORD_SOURCES := rtl/smap_pkg.sv rtl/clock_gate.sv rtl/coef_ram.sv rtl/complex_product.sv \
                       rtl/mac_lane.sv sim/*.sv bench/smap_lane_record_tb.sv
LANE_RECORD_FAULTS   = $(wildcard tests/cases/lane_record_*.patch)

.PHONY: lane-record lane-record-faults

lane-record:
	@mkdir -p $(LANE_RECORD_BUILD)
	@log=$(LANE_RECORD_BUILD)/lane_record.log; \
	$(SIMULATOR) sim --threads 4 --build-threads 4 $(LANE_RECORD_SOURCES) --top smap_lane_record_tb > $$log 2>&1; \
	status=$$?; \
	if [ $$status -eq 0 ] && tail -1 $$log | grep -q "^LANE RECORD PASS"; then echo "lane-record: $$(tail -1 $$log)"; \
	else echo "lane-record: $$(grep -m 1 '^LANE RECORD FAIL' $$log || echo "LANE RECORD FAIL simulator exit $$status") ($$log)"; \
	  { grep -m 3 '^ERROR' $$log || tail -3 $$log; } | cut -c 1-200; exit 1; fi

# Each patch must apply to its own copy of the tree and make the bench fail
# there with its FAIL line; a copy that fails without one is BROKEN.
# Untracked files go into the copy too, so that an uncommitted bench runs.
lane-record-faults:
	@caught=0; missed=0; for patch in $(LANE_RECORD_FAULTS); do \
	  copy=$(LANE_RECORD_BUILD)/faults/$$(basename $$patch .patch); rm -rf $$copy; mkdir -p $$copy/build; \
	  git ls-files --cached --others --exclude-standard | rsync -a --files-from=- . $$copy; \
	  if ! patch -s -d $$copy -p1 < $$patch; then echo "BROKEN $$patch: does not apply"; missed=$$((missed + 1)); \
	  elif $(MAKE) --no-print-directory -C $$copy lane-record > $$copy.log 2>&1; then echo "MISSED $$patch"; missed=$$((missed + 1)); \
	  elif ! grep -q "^LANE RECORD FAIL" $$copy/build/lane_record/lane_record.log; then \
	    echo "BROKEN $$patch: no bench result ($$copy.log)"; missed=$$((missed + 1)); \
	  else \
	    echo "CAUGHT $$patch: $$(grep -m 1 '^LANE RECORD FAIL' $$copy/build/lane_record/lane_record.log | cut -c 18-250)"; \
	    caught=$$((caught + 1)); fi; \
	done; echo "lane-record-faults: $$caught caught, $$missed missed"; test $$missed -eq 0 -a $$caught -gt 0

# The mutant of the sign-off draw that the locked bench leaves alive is
# written over by the second half's load before the shadow is used, so the
# lane bench must pass on it too. A failure here would show a way to reach it.
LANE_RECORD_MUTANT := tests/cases/mutant_shadow_bit_first_half.patch

.PHONY: lane-record-mutant
lane-record-mutant:
	@copy=$(LANE_RECORD_BUILD)/mutant; rm -rf $$copy; mkdir -p $$copy/build; \
	git ls-files --cached --others --exclude-standard | rsync -a --files-from=- . $$copy; \
	if ! patch -s -d $$copy -p1 < $(LANE_RECORD_MUTANT); then echo "BROKEN $(LANE_RECORD_MUTANT): does not apply"; exit 1; \
	elif $(MAKE) --no-print-directory -C $$copy lane-record > $$copy.log 2>&1; then \
	  echo "lane-record-mutant: the bench passes on $(LANE_RECORD_MUTANT): $$(tail -1 $$copy.log)"; \
	else echo "lane-record-mutant: the bench fails on $(LANE_RECORD_MUTANT): $$(tail -2 $$copy.log | head -1)"; exit 1; fi

# ---------------------------------------------------------------- immediate chain mute
# One run of the immediate mute bench on the RTL of design.json, judged by
# its last line.
IMMEDIATE_MUTE_BUILD   := $(BUILD)/immediate_mute
IMMEDIATE_MUTE_BENCH   := model/smap_model_pkg.sv tb/smap_tb_pkg.sv tb/smap_sender.sv \
                          bench/smap_immediate_mute_tb.sv
IMMEDIATE_MUTE_FAULTS   = $(wildcard tests/cases/immediate_*.patch)
IMMEDIATE_MUTE_RESULTS  = $(patsubst tests/cases/%.patch,$(IMMEDIATE_MUTE_BUILD)/faults/%.result,$(IMMEDIATE_MUTE_FAULTS))

.PHONY: immediate-mute immediate-mute-faults

immediate-mute:
	@mkdir -p $(IMMEDIATE_MUTE_BUILD)
	@log=$(IMMEDIATE_MUTE_BUILD)/immediate_mute.log; \
	if $(SIMULATOR) sim --threads 4 --build-threads 4 $(SIM_RTL) sim/*.sv $(IMMEDIATE_MUTE_BENCH) \
	     --top smap_immediate_mute_tb > $$log 2>&1 \
	   && tail -1 $$log | grep -q "^IMMEDIATE MUTE PASS"; then echo "immediate-mute: $$(tail -1 $$log)"; \
	else echo "immediate-mute: $$(grep -m 1 '^IMMEDIATE MUTE' $$log || echo 'IMMEDIATE MUTE FAIL no result line') ($$log)"; \
	  { grep -m 3 '^ERROR' $$log || grep -m 3 'error' $$log || tail -3 $$log; } | cut -c 1-200; exit 1; fi

# Each patch goes on its own copy of the tree, where the bench must
# fail with its FAIL line; a copy that fails without one is BROKEN. Three
# copies run at a time, each judged in a result file of its own. The copy
# holds tracked files only, so the bench must be committed first.
immediate-mute-faults:
	@rm -f $(IMMEDIATE_MUTE_RESULTS); $(MAKE) --no-print-directory -j 3 $(IMMEDIATE_MUTE_RESULTS); \
	cat $(IMMEDIATE_MUTE_RESULTS) /dev/null; \
	caught=$$(cat $(IMMEDIATE_MUTE_RESULTS) /dev/null | grep -c '^CAUGHT'); \
	echo "immediate-mute-faults: $$caught caught of $(words $(IMMEDIATE_MUTE_FAULTS))"; \
	test $$caught -eq $(words $(IMMEDIATE_MUTE_FAULTS)) -a $$caught -gt 0

$(IMMEDIATE_MUTE_BUILD)/faults/%.result: tests/cases/%.patch
	@copy=$(IMMEDIATE_MUTE_BUILD)/faults/$*; rm -rf $$copy; mkdir -p $$copy/build; \
	git ls-files | rsync -a --files-from=- . $$copy; \
	log=$$copy/build/immediate_mute/immediate_mute.log; \
	if ! patch -s -d $$copy -p1 < $<; then echo "BROKEN $<: does not apply" > $@; \
	elif $(MAKE) --no-print-directory -C $$copy immediate-mute > $$copy.log 2>&1; then echo "MISSED $<" > $@; \
	elif ! grep -q "^IMMEDIATE MUTE FAIL" $$log; then echo "BROKEN $<: no bench result ($$copy.log)" > $@; \
	else echo "CAUGHT $<: $$(grep -m 1 '^IMMEDIATE MUTE FAIL' $$log | cut -c 21-250)" > $@; fi
