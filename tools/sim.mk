# ============================================================================
# sim.mk
# Simulator rules: four-state reset check and bench runs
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

# Every bench run in the simulator, four-state, one log per run.
sim:
	@mkdir -p $(SIM_BUILD)
	@failed=0; for run in $(SIM_RUNS); do \
	  args=$$(echo $$run | tr ',' ' ' | sed 's/+verilator[^ ]*//'); \
	  log=$(SIM_BUILD)/$$(echo $$run | tr '+=,' '___').log; \
	  if $(SIMULATOR) sim -Itb $(SIM_RTL) sim/*.sv $(SIM_BENCH) --top smap_tb $$args +period_ns=0.67817 > $$log 2>&1 \
	     && tail -1 $$log | grep -q "BENCH PASS"; then echo "PASS $$run"; \
	  else echo "FAIL $$run ($$log)"; failed=$$((failed + 1)); fi; \
	done; test $$failed -eq 0
