# ============================================================================
# eqcheck.mk
# Equivalence of the final netlist against the RTL
# ============================================================================
# eqcheck refuses inputs in its working folder and paths through a link, so
# it runs in the real build folder with its inputs one folder below.

EQUIV_DIR     = $(realpath $(BUILD))/smap/equiv
EQUIV_NETLIST  = $(BUILD)/smap/final/smap.v
# Optional: an RTL register to layout cell map (a metal-only change)
EQUIV_REGISTERS ?=
EQUIV_LIBS     = $(foreach vt,LVT SLVT,$(foreach kind,SEQ_$(vt)_SS_nldm_220123.lib INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                   SIMPLE_$(vt)_SS_nldm_211120.lib.gz AO_$(vt)_SS_nldm_211120.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz, \
                   $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(kind)))
EQUIV_MACROS   = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib

.PHONY: equiv

# Scan is held off (scan_en 0) and scan_out, tied low in the RTL, is taken
# off both sides. The three clocks are asynchronous, so the pulse rule is
# off and crossings are left to the crossing checks of sign-off. The
# reference holds x where the RTL reads past the end of an array (the
# findings list them), and an x there may match any value. Both designs
# start from all three resets held for four cycles, which covers the reset
# synchronizers.
equiv: $(EQUIV_NETLIST)
	@mkdir -p $(EQUIV_DIR)/in
	$(SYNTH_TOOL) ref --top smap $(foreach lib,$(EQUIV_LIBS) $(EQUIV_MACROS),--lib $(lib)) \
	  --blackbox fakeram_256x64 --blackbox fakeregfile_128x64 --remove-port scan_out \
	  -o $(EQUIV_DIR)/in/ref.v --findings $(EQUIV_DIR)/in/findings.txt $(SMAP_SOURCES) \
	  > $(EQUIV_DIR)/ref.log 2>&1 || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
	python3 tools/eqcheck_netlist.py $(EQUIV_NETLIST) $(EQUIV_DIR)/in/net.v $(EQUIV_REGISTERS)
	rm -rf $(EQUIV_DIR)/in/stages && cp -r $(BUILD)/smap/synth/stages $(EQUIV_DIR)/in/stages
	@{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'smap'"; \
	  echo "verilog_design2_top: 'smap'"; \
	  echo "liberty_files: [$$(printf "'%s', " $(EQUIV_LIBS) $(EQUIV_MACROS) | sed 's/, $$//')]"; \
	  echo "mode: replace"; \
	  echo "golden_x: dont_care"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['core_clk', 'fh_clk', 'ring_clk']"; \
	  echo "control_rule: off"; \
	  echo "hints: ['in/stages']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "reset: {core_rst_n: 0, fh_rst_n: 0, ring_rst_n: 0}"; \
	  echo "reset_cycles: 4"; \
	  echo "budget_wall_s: 3600"; \
	  echo "threads: $(LAYOUT_THREADS)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && eqcheck --config job.yaml > run.log 2>&1; status=$$?; tail -5 run.log; exit $$status

# ---------------------------------------------------------------- metal-only change
# A change built in spare cells keeps the base's synthesis in its final
# netlist, so a proof against the patched RTL has no stages that lead to it,
# and release 1.3's did not end within its budget (run r20). The proof takes two jobs
# instead, and both must pass: the patched copy's synthesized netlist
# (EQUIV_VIA) against the RTL, guided by that synthesis's stages, then the
# final netlist against that netlist, gate for gate, with each new register
# under its RTL name (EQUIV_REGISTERS).
EQUIV_VIA     ?=
EQUIV_ECO_DIR  = $(realpath $(BUILD))/smap/equiv_layout

.PHONY: equiv-eco
equiv-eco: $(EQUIV_NETLIST) $(EQUIV_VIA)
	@test -n "$(EQUIV_VIA)" -a -n "$(EQUIV_REGISTERS)" || { echo "equiv-eco: EQUIV_VIA and EQUIV_REGISTERS must be given"; exit 1; }
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(EQUIV_VIA) EQUIV_DIR=$(realpath $(BUILD))/smap/equiv_synth EQUIV_REGISTERS=
	@mkdir -p $(EQUIV_ECO_DIR)/in
	python3 tools/eqcheck_netlist.py $(EQUIV_VIA) $(EQUIV_ECO_DIR)/in/synth.v
	python3 tools/eqcheck_netlist.py $(EQUIV_NETLIST) $(EQUIV_ECO_DIR)/in/net.v $(EQUIV_REGISTERS)
	cp $(realpath $(BUILD))/smap/equiv_synth/in/ref.v.boxes $(EQUIV_ECO_DIR)/in/boxes.v
	@{ echo "input_paths:"; \
	  echo "  - ['in/synth.v', 'in/boxes.v']"; \
	  echo "  - ['in/net.v', 'in/boxes.v']"; \
	  echo "verilog_design1_top: 'smap'"; \
	  echo "verilog_design2_top: 'smap'"; \
	  echo "liberty_files: [$$(printf "'%s', " $(EQUIV_LIBS) $(EQUIV_MACROS) | sed 's/, $$//')]"; \
	  echo "mode: replace"; \
	  echo "golden_x: dont_care"; \
	  echo "clock: ['core_clk', 'fh_clk', 'ring_clk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "reset: {core_rst_n: 0, fh_rst_n: 0, ring_rst_n: 0}"; \
	  echo "reset_cycles: 4"; \
	  echo "budget_wall_s: 3600"; \
	  echo "threads: $(LAYOUT_THREADS)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $(EQUIV_ECO_DIR)/job.yaml
	cd $(EQUIV_ECO_DIR) && eqcheck --config job.yaml > run.log 2>&1; status=$$?; tail -5 run.log; exit $$status

# The bad case feeds MUTE bit 5's read-back into ring_out bit 4, and the gate
# for gate job must not prove the netlists equal. It ends without a relation
# between the registers (exit 2) rather than with a difference, so a short
# budget serves. (Names only guide the job, so a map with two registers
# swapped still passes.)
EQUIV_ECO_CASE := tests/cases/equiv_eco_wrong_bit.txt

.PHONY: equiv-eco-cases
equiv-eco-cases: $(EQUIV_NETLIST) $(EQUIV_VIA) $(EQUIV_ECO_CASE)
	@test -f $(EQUIV_ECO_DIR)/job.yaml || { echo "BROKEN $(EQUIV_ECO_CASE): make equiv-eco first"; exit 1; }
	@case=$(realpath $(BUILD))/smap/equiv_case; rm -rf $$case && mkdir -p $$case/in && \
	python3 tools/eqcheck_netlist.py $(EQUIV_VIA) $$case/in/synth.v > /dev/null && \
	python3 tools/eqcheck_netlist.py $(EQUIV_NETLIST) $$case/in/net.v $(EQUIV_REGISTERS) $(EQUIV_ECO_CASE) > /dev/null && \
	cp $(EQUIV_ECO_DIR)/in/boxes.v $$case/in/ && sed 's/^budget_wall_s: .*/budget_wall_s: 240/' $(EQUIV_ECO_DIR)/job.yaml > $$case/job.yaml \
	  || { echo "BROKEN $(EQUIV_ECO_CASE)"; exit 1; }; \
	cd $$case && eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
	if [ $$status -eq 1 -o $$status -eq 2 ]; then echo "CAUGHT $(EQUIV_ECO_CASE): not proved, $$(grep -o 'Verdict: [A-Z]* (exit [0-9])' eqcheck.log | head -1)"; \
	elif [ $$status -eq 0 ]; then echo "MISSED $(EQUIV_ECO_CASE): found equivalent"; exit 1; \
	else echo "BROKEN $(EQUIV_ECO_CASE): exit $$status"; tail -3 run.log; exit 1; fi

# ---------------------------------------------------------------- reset bypass
# With test_mode and scan_en low, each reset pin reaches the logic only
# through the asynchronous clear of its synchronizer. The proof compares the
# final netlist, register by register and pin by pin, with a copy in which
# every other load of the reset pins is tied high. It is the proof behind
# the functional mode's false paths from the reset pins to the registers'
# data pins. The case file names a register whose data pin the bad input
# ANDs with a reset pin, which the proof must find.
BYPASS_DIR   = $(realpath $(BUILD))/smap/reset_bypass
BYPASS_CASE  = tests/cases/reset_bypass_leak.txt

# $(call bypass_job,folder,golden,candidate)
define bypass_job
{ echo "input_paths:"; \
  echo "  - ['in/$(2)']"; \
  echo "  - ['in/$(3)']"; \
  echo "verilog_design1_top: 'smap'"; \
  echo "verilog_design2_top: 'smap'"; \
  echo "liberty_files: [$$(printf "'%s', " $(EQUIV_LIBS) $(EQUIV_MACROS) | sed 's/, $$//')]"; \
  echo "registers: paired"; \
  echo "mode: strict"; \
  echo "clock: ['core_clk', 'fh_clk', 'ring_clk']"; \
  echo "control_rule: off"; \
  echo "constants: {scan_en: 0, test_mode: 0}"; \
  echo "budget_wall_s: 1800"; \
  echo "threads: $(LAYOUT_THREADS)"; \
  echo "report_json: 'report.json'"; \
  echo "log_file: 'eqcheck.log'"; } > $(1)/job.yaml
endef

.PHONY: reset-bypass reset-bypass-cases
reset-bypass: $(EQUIV_NETLIST) tools/reset_cut.py tools/eqcheck_netlist.py
	@rm -rf $(BYPASS_DIR)/proof && mkdir -p $(BYPASS_DIR)/proof/in
	python3 tools/eqcheck_netlist.py $(EQUIV_NETLIST) $(BYPASS_DIR)/proof/in/net.v
	python3 tools/reset_cut.py $(BYPASS_DIR)/proof/in/net.v $(BYPASS_DIR)/proof/in/cut.v
	@$(call bypass_job,$(BYPASS_DIR)/proof,net.v,cut.v)
	@cd $(BYPASS_DIR)/proof && eqcheck --config job.yaml > run.log 2>&1; status=$$?; tail -3 run.log; \
	echo "reset-bypass: $$( [ $$status -eq 0 ] && echo "PASS, no register pin depends on a reset pin in functional mode" || echo "FAIL (exit $$status)")"; \
	exit $$status

# The bad input must end as not equivalent (exit 1); no answer is no catch.
reset-bypass-cases: $(EQUIV_NETLIST) tools/reset_cut.py tools/eqcheck_netlist.py $(BYPASS_CASE)
	@rm -rf $(BYPASS_DIR)/leak && mkdir -p $(BYPASS_DIR)/leak/in
	python3 tools/eqcheck_netlist.py $(EQUIV_NETLIST) $(BYPASS_DIR)/leak/in/net.v
	python3 tools/reset_cut.py --leak $$(grep -v '^#' $(BYPASS_CASE)) $(BYPASS_DIR)/leak/in/net.v $(BYPASS_DIR)/leak/in/bad.v
	python3 tools/reset_cut.py $(BYPASS_DIR)/leak/in/bad.v $(BYPASS_DIR)/leak/in/cut.v
	@$(call bypass_job,$(BYPASS_DIR)/leak,bad.v,cut.v)
	@cd $(BYPASS_DIR)/leak && eqcheck --config job.yaml > run.log 2>&1; status=$$?; tail -3 run.log; \
	if [ $$status -eq 1 ]; then echo "CAUGHT $(BYPASS_CASE): the leaked reset pin is found"; \
	else echo "MISSED $(BYPASS_CASE): exit $$status, not 1"; exit 1; fi
