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
	$(SIMULATOR) sim $(SIM_RTL) sim/*.sv tb/smap_xcheck_tb.sv --top smap_xcheck_tb \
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
	  if $(SIMULATOR) sim -Itb $(SIM_RTL) sim/*.sv $(SIM_BENCH) $(SIM_REGION) --top $$top $$args +period_ns=0.67817 > $$log 2>&1 \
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
