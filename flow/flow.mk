# ============================================================================
# flow.mk
# Stages of smap from synthesis to the final layout
# ============================================================================
# A stage runs again when the content of its inputs changes. Each stage
# keeps a stamp of its inputs' sha256 sums, which is rewritten only when a
# sum differs, and its outputs depend on that stamp rather than on the
# inputs' dates. A stage's inputs are the previous stage's DEF and its flags
# file (kept cells and nets, placement status), which holds what the DEF
# leaves out.

export SMAP_BUILD := $(BUILD)/smap
SMAP_SOURCES  = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SMAP_SDC     := $(wildcard constraints/*.sdc)

.PHONY: synth floorplan place picture check-floorplan check-slvt check-route check-route-cases early stamp-always
.DELETE_ON_ERROR:

# A file under the build folder is recorded by its path inside that folder,
# so that the same build named by another path (absolute, or through the
# link) reruns nothing. Every make that needs a stage writes its stamp
# afresh, and CI runs several such makes at once, so each writes a file of
# its own (named by its shell's process id) and only a changed stamp is moved
# into place.
# $(call content_stamp,stamp,settings text,files)
define content_stamp
@mkdir -p $(dir $(1)) && new=$(1).new.$$$$ && \
{ echo "$(2)"; sha256sum $(3) | sed 's|  $(BUILD)/|  build/|'; } > $$new && \
if cmp -s $$new $(1); then rm $$new; else mv $$new $(1); echo "$(1): inputs changed"; fi
endef

# ---------------------------------------------------------------- synthesis
synth: $(SMAP_BUILD)/synth/smap.v

$(SMAP_BUILD)/synth/inputs.sha256: stamp-always
	$(call content_stamp,$@,$(SYNTH_VERSION),design.json $(SMAP_SOURCES) tools/synth.tcl $(SMAP_SDC))

$(SMAP_BUILD)/synth/smap.v: $(SMAP_BUILD)/synth/inputs.sha256
	$(call run_synthesis,$@,constraints/smap_func.sdc,$(SMAP_SOURCES))

# ---------------------------------------------------------------- floorplan
FLOORPLAN_SCRIPTS := flow/settings.tcl flow/setup.tcl flow/floorplan.tcl flow/pins.tcl flow/pdn.tcl flow/footprint_2.0.txt

floorplan: $(SMAP_BUILD)/floorplan/smap.odb

$(SMAP_BUILD)/floorplan/inputs.sha256: $(SMAP_BUILD)/synth/smap.v stamp-always
	$(call content_stamp,$@,$(LAYOUT_VERSION),$(SMAP_BUILD)/synth/smap.v $(FLOORPLAN_SCRIPTS) $(SMAP_SDC))

$(SMAP_BUILD)/floorplan/smap.odb: $(SMAP_BUILD)/floorplan/inputs.sha256
	$(call run_layout,flow/floorplan.tcl,$(SMAP_BUILD)/floorplan/floorplan.log)

# ---------------------------------------------------------------- placement
PLACE_SCRIPTS := flow/settings.tcl flow/setup.tcl flow/place.tcl flow/scan_swap.tcl flow/pins.tcl flow/spares.tcl

place: $(SMAP_BUILD)/place/smap.odb

$(SMAP_BUILD)/place/inputs.sha256: $(SMAP_BUILD)/floorplan/smap.odb stamp-always
	$(call content_stamp,$@,$(LAYOUT_VERSION),$(SMAP_BUILD)/floorplan/smap.def $(SMAP_BUILD)/floorplan/smap.flags $(PLACE_SCRIPTS) $(SMAP_SDC))

$(SMAP_BUILD)/place/smap.odb: $(SMAP_BUILD)/place/inputs.sha256
	$(call run_layout,flow/place.tcl,$(SMAP_BUILD)/place/place.log)

# A change of a flag alone must make the next stage run again. In a copy of
# the placement, the sums in the scan stage's stamp must first stay as they
# are, and then change once one port buffer is no longer kept, while the DEF
# stays the same.
FLAG_CASE := $(BUILD)/flag_case

.PHONY: stamp-flag-case
stamp-flag-case: $(SMAP_BUILD)/scan/smap.odb flow/flag_case.tcl
	@rm -rf $(FLAG_CASE) && mkdir -p $(FLAG_CASE)/smap/place $(FLAG_CASE)/smap/scan
	@cp $(SMAP_BUILD)/place/smap.odb $(SMAP_BUILD)/place/smap.def $(SMAP_BUILD)/place/smap.flags $(FLAG_CASE)/smap/place/
	@cp $(SMAP_BUILD)/scan/inputs.sha256 $(FLAG_CASE)/smap/scan/
	@$(MAKE) --no-print-directory BUILD=$(FLAG_CASE) -o $(FLAG_CASE)/smap/place/smap.odb $(FLAG_CASE)/smap/scan/inputs.sha256 > $(FLAG_CASE)/same.log
	@cmp -s <(cut -c1-64 $(SMAP_BUILD)/scan/inputs.sha256) <(cut -c1-64 $(FLAG_CASE)/smap/scan/inputs.sha256) \
	  || { echo "stamp-flag-case: BROKEN, the stamp of an unchanged copy differs"; exit 1; }
	@SMAP_BUILD=$(abspath $(FLAG_CASE))/smap $(call run_layout,flow/flag_case.tcl,$(FLAG_CASE)/flag_case.log)
	@cmp -s $(SMAP_BUILD)/place/smap.def $(FLAG_CASE)/smap/place/smap.def \
	  || { echo "stamp-flag-case: BROKEN, the DEF changed with the flag"; exit 1; }
	@$(MAKE) --no-print-directory BUILD=$(FLAG_CASE) -o $(FLAG_CASE)/smap/place/smap.odb $(FLAG_CASE)/smap/scan/inputs.sha256 > $(FLAG_CASE)/flag.log
	@if cmp -s <(cut -c1-64 $(SMAP_BUILD)/scan/inputs.sha256) <(cut -c1-64 $(FLAG_CASE)/smap/scan/inputs.sha256); then \
	  echo "MISSED stamp-flag-case: one kept flag changed and the scan stage's stamp did not"; exit 1; \
	else echo "CAUGHT stamp-flag-case: $$(grep -h '^flag_case:' $(FLAG_CASE)/flag_case.log | sed 's/^flag_case: //'), the DEF is the same and the scan stage's stamp changed"; fi

# ---------------------------------------------------------------- scan chains
SCAN_SCRIPTS := flow/settings.tcl flow/setup.tcl flow/scan_stitch.tcl

scan: $(SMAP_BUILD)/scan/smap.odb

$(SMAP_BUILD)/scan/inputs.sha256: $(SMAP_BUILD)/place/smap.odb stamp-always
	$(call content_stamp,$@,$(LAYOUT_VERSION),$(SMAP_BUILD)/place/smap.def $(SMAP_BUILD)/place/smap.flags $(SCAN_SCRIPTS))

$(SMAP_BUILD)/scan/smap.odb: $(SMAP_BUILD)/scan/inputs.sha256
	$(call run_layout,flow/scan_stitch.tcl,$(SMAP_BUILD)/scan/scan.log)

# ---------------------------------------------------------------- clock trunk and trees
CTS_SCRIPTS := flow/settings.tcl flow/setup.tcl flow/corners.tcl flow/clock_trunk.tcl

cts: $(SMAP_BUILD)/cts/smap.odb

$(SMAP_BUILD)/cts/inputs.sha256: $(SMAP_BUILD)/scan/smap.odb stamp-always
	$(call content_stamp,$@,$(LAYOUT_VERSION),$(SMAP_BUILD)/scan/smap.def $(SMAP_BUILD)/scan/smap.flags $(CTS_SCRIPTS) $(SMAP_SDC))

$(SMAP_BUILD)/cts/smap.odb: $(SMAP_BUILD)/cts/inputs.sha256
	$(call run_layout,flow/clock_trunk.tcl,$(SMAP_BUILD)/cts/cts.log)

# Both corners run side by side, each in a session of its own, before the
# result counts.
trunk-report: $(SMAP_BUILD)/cts/smap.odb
	@$(call run_report,flow/trunk_report.tcl,SS,$(SMAP_BUILD)/cts/smap.def,$(SMAP_BUILD)/cts/trunk_report_ss.txt) & ss_job=$$!; \
	$(call run_report,flow/trunk_report.tcl,FF,$(SMAP_BUILD)/cts/smap.def,$(SMAP_BUILD)/cts/trunk_report_ff.txt); ff=$$?; \
	wait $$ss_job; ss=$$?; \
	cat $(SMAP_BUILD)/cts/trunk_report_ss.txt $(SMAP_BUILD)/cts/trunk_report_ff.txt > $(SMAP_BUILD)/cts/trunk_report.txt; \
	test $$ss -eq 0 -a $$ff -eq 0

# ---------------------------------------------------------------- routing
ROUTE_SCRIPTS := flow/settings.tcl flow/setup.tcl flow/corners.tcl flow/route.tcl

route: $(SMAP_BUILD)/route/smap.odb

$(SMAP_BUILD)/route/inputs.sha256: $(SMAP_BUILD)/cts/smap.odb stamp-always
	$(call content_stamp,$@,$(LAYOUT_VERSION),$(SMAP_BUILD)/cts/smap.def $(SMAP_BUILD)/cts/smap.flags $(ROUTE_SCRIPTS) $(SMAP_SDC))

$(SMAP_BUILD)/route/smap.odb: $(SMAP_BUILD)/route/inputs.sha256
	$(call run_layout,flow/route.tcl,$(SMAP_BUILD)/route/route.log)

# ---------------------------------------------------------------- ECO
ECO_SCRIPTS := flow/settings.tcl flow/setup.tcl flow/corners.tcl flow/eco.tcl flow/eco_edits.tcl flow/check_route.tcl

.PHONY: eco
eco: $(SMAP_BUILD)/eco/smap.odb

$(SMAP_BUILD)/eco/inputs.sha256: $(SMAP_BUILD)/route/smap.odb stamp-always
	$(call content_stamp,$@,$(LAYOUT_VERSION),$(SMAP_BUILD)/route/smap.def $(SMAP_BUILD)/route/smap.flags $(ECO_SCRIPTS) $(SMAP_SDC))

$(SMAP_BUILD)/eco/smap.odb: $(SMAP_BUILD)/eco/inputs.sha256
	$(call run_layout,flow/eco.tcl,$(SMAP_BUILD)/eco/eco.log)

# ---------------------------------------------------------------- metal-only ECO
# Edits on spare cells and wires alone, from the final routed database of a
# release (METAL_BASE, the build folder of that release's sign-off run).
# The trial is a neutral change, named as such and never released. The bad
# case moves one cell: the stage must refuse it, and so must the sign-off
# command's frozen check on its result.
METAL_BASE   ?= $(SMAP_BUILD)
METAL_EDITS  ?= flow/metal_edits/trial.txt
METAL_NAME    = $(basename $(notdir $(METAL_EDITS)))
METAL_OUT     = $(SMAP_BUILD)/metal/$(METAL_NAME)
METAL_CASE   := tests/cases/metal_edits_moved_cell.txt
METAL_SIGNOFF = signoff run signoff/smap_trial.toml -D layout=$(METAL_OUT) -D start=$(METAL_BASE)/final/smap.def

.PHONY: metal-eco metal-gds metal-signoff metal-eco-cases
metal-eco: $(METAL_BASE)/eco/smap.odb $(METAL_BASE)/final/smap.spef $(METAL_EDITS) flow/metal_eco.tcl
	@rm -rf $(METAL_OUT) && mkdir -p $(METAL_OUT)
	METAL_START=$(METAL_BASE)/eco/smap.odb METAL_SPEF=$(METAL_BASE)/final/smap.spef METAL_EDITS=$(METAL_EDITS) \
	  METAL_CHAINS=$(METAL_BASE)/scan/chains.txt METAL_OUT=$(METAL_OUT) $(call run_layout,flow/metal_eco.tcl,$(METAL_OUT)/metal.log)
	@grep -h "^metal_eco: PASS" $(METAL_OUT)/metal.log

metal-gds: metal-eco flow/gds_merge.py
	$(call run_gds,flow/gds_merge.py,$(METAL_OUT)/smap.def,$(METAL_OUT)/smap.gds,$(METAL_OUT)/gds.log)

# The whole sign-off on the trial's layout, its frozen check against the
# release's final layout
metal-signoff: metal-gds
	$(METAL_SIGNOFF) --out $(BUILD)/signoff/metal_$(METAL_NAME)

metal-eco-cases: $(METAL_BASE)/eco/smap.odb $(METAL_BASE)/final/smap.spef $(METAL_CASE) flow/metal_eco.tcl
	@if $(MAKE) --no-print-directory metal-eco METAL_EDITS=$(METAL_CASE) > $(BUILD)/metal_case.log 2>&1; then \
	  echo "MISSED $(METAL_CASE): the stage took a moved cell"; exit 1; \
	elif ! grep -q "metal_eco: refused: the base layers changed" $(SMAP_BUILD)/metal/$(basename $(notdir $(METAL_CASE)))/metal.log; then \
	  echo "BROKEN $(METAL_CASE): the stage failed for another reason"; tail -5 $(BUILD)/metal_case.log; exit 1; \
	else echo "CAUGHT $(METAL_CASE): $$(grep -h -o 'the base layers changed[^;]*' $(SMAP_BUILD)/metal/$(basename $(notdir $(METAL_CASE)))/metal.log | head -1)"; fi
	@out=$(BUILD)/signoff/metal_case; \
	signoff run signoff/smap_trial.toml -D layout=$(SMAP_BUILD)/metal/$(basename $(notdir $(METAL_CASE))) \
	  -D start=$(METAL_BASE)/final/smap.def --only frozen --out $$out > $(BUILD)/metal_case_signoff.log 2>&1; \
	if grep -q "^FAIL  frozen" $(BUILD)/metal_case_signoff.log; then \
	  echo "CAUGHT $(METAL_CASE) by the frozen check: $$(grep -h -A3 '^FAIL  frozen' $(BUILD)/metal_case_signoff.log | tr -s ' ' | head -4 | tr '\n' ' ')"; \
	else echo "MISSED $(METAL_CASE): the frozen check did not fail"; tail -5 $(BUILD)/metal_case_signoff.log; exit 1; fi

# ---------------------------------------------------------------- final views
final: $(SMAP_BUILD)/final/smap.gds final-picture

FINAL_FILES := $(addprefix $(SMAP_BUILD)/final/smap.,def v spef)

# The ECO stage writes the final DEF, netlist and parasitics. A layout made
# elsewhere, such as a metal-only change's result, is given as these files
# alone with FINAL_GIVEN=1, which every make below the one given it inherits,
# so that no stage is built again around them.
$(FINAL_FILES): $(if $(FINAL_GIVEN),,$(SMAP_BUILD)/eco/smap.odb)
	@test -f $@

$(SMAP_BUILD)/final/smap.gds: $(SMAP_BUILD)/final/smap.def flow/gds_merge.py
	$(call run_gds,flow/gds_merge.py,$(SMAP_BUILD)/final/smap.def,$@,$(SMAP_BUILD)/final/gds.log)

# The same figures on the routed layout with its extracted parasitics. A
# report that fails is removed, so that no view is made from it.
FINAL_TRUNK_REPORTS := $(SMAP_BUILD)/final/trunk_report_ss.txt $(SMAP_BUILD)/final/trunk_report_ff.txt
TRUNK_SCRIPTS       := flow/settings.tcl flow/setup.tcl flow/corners.tcl flow/trunk_report.tcl $(SMAP_SDC)

final-trunk-report:
	@$(MAKE) --no-print-directory -j 2 $(FINAL_TRUNK_REPORTS)
	@cat $(FINAL_TRUNK_REPORTS) > $(SMAP_BUILD)/final/trunk_report.txt

$(SMAP_BUILD)/final/trunk_report_%.txt: $(FINAL_FILES) $(TRUNK_SCRIPTS)
	@$(call run_report,flow/trunk_report.tcl,$(if $(filter ss,$*),SS,FF),$(SMAP_BUILD)/final/smap.def,$@,$(SMAP_BUILD)/final/smap.spef)

# Leakage of the final layout at SS and at the typical corner of the power
# figures, by class
LEAKAGE_REPORTS := $(SMAP_BUILD)/final/leakage_ss.txt $(SMAP_BUILD)/final/leakage_tt.txt

.PHONY: leakage
leakage: $(LEAKAGE_REPORTS)
	@cat $^ > $(SMAP_BUILD)/final/leakage.txt
	@cat $(SMAP_BUILD)/final/leakage.txt

$(SMAP_BUILD)/final/leakage_%.txt: $(FINAL_FILES) flow/leakage.tcl flow/corners.tcl flow/setup.tcl
	CORNER=$(shell echo $* | tr a-z A-Z) DEF=$(SMAP_BUILD)/final/smap.def \
	  $(call run_session,flow/leakage.tcl,$(basename $@).log)
	@grep "^leakage" $(basename $@).log > $@

# ---------------------------------------------------------------- speed grades
# Timing and workload power of a final layout at the slower grade's core
# period, 678.17 ps (1474.56 MHz), and at the routed check's 626.00 ps, from
# the project's own sessions. GRADE_BUILD is the build whose final layout
# and ECO log are read, GRADE_OUT where the figures go, and GRADE_TREE the
# tree whose RTL that layout was synthesized from. GRADE_ROUTED is the log
# or report that holds the routed figures of that layout.
GRADE_BUILD    ?= $(SMAP_BUILD)
GRADE_OUT      ?= $(GRADE_BUILD)/grade
GRADE_TREE     ?= $(CURDIR)
GRADE_FUNC_SDC ?= constraints/smap_func.sdc
GRADE_SIGNOFF  ?= $(wildcard $(BUILD)/signoff/smap/report.json)
GRADE_ROUTED   ?= $(GRADE_BUILD)/eco/eco.log
GRADE_PERIOD   := 678.17
ROUTED_PERIOD  := 626.00
GRADE_FINAL     = $(GRADE_BUILD)/final
GRADE_SESSIONS := $(foreach period,$(GRADE_PERIOD) $(ROUTED_PERIOD),func:SS:$(period) func:FF:$(period)) shift:SS:- shift:FF:-
GRADE_CASES    := tests/cases/grade_func_period_expr.sdc tests/cases/grade_power_no_macro.txt

.PHONY: grade-sdc grade-timing grade-power grade-cases
grade-sdc: $(GRADE_FUNC_SDC) flow/grade_timing.tcl
	@mkdir -p $(GRADE_OUT)
	@for period in $(GRADE_PERIOD) $(ROUTED_PERIOD); do \
	  tclsh flow/grade_timing.tcl sdc $(GRADE_FUNC_SDC) $$period $(GRADE_OUT)/smap_func_$$period.sdc || exit 1; \
	done

# One session per mode, corner and period, four at a time, in the router's
# timer, whose figures the routed check gives and which the open timer does
# not repeat exactly. A session that fails leaves no figures, which the
# verdicts then count as failed.
grade-timing: grade-sdc $(GRADE_FINAL)/smap.def $(GRADE_FINAL)/smap.spef
	@mkdir -p $(GRADE_OUT)/timing && rm -f $(GRADE_OUT)/timing/*.txt
	@for session in $(GRADE_SESSIONS); do \
	  set -- $$(echo $$session | tr : ' '); name=$$1_$$([ $$3 = - ] || echo $$3_)$$2; \
	  while [ $$(jobs -pr | wc -l) -ge 4 ]; do wait -n; done; \
	  MODE=$$1 CORNER=$$2 PERIOD=$$3 SDC=$(GRADE_OUT)/smap_func_$$3.sdc DEF=$(GRADE_FINAL)/smap.def \
	    SPEF=$(GRADE_FINAL)/smap.spef OUT=$(GRADE_OUT)/timing/$$name.txt \
	    $(LAYOUT_TOOL) -threads 1 -no_init -exit flow/grade_timing.tcl > $(GRADE_OUT)/timing/$$name.log 2>&1 & \
	done; wait
	@grep -h "^grade_timing: FAIL" $(GRADE_OUT)/timing/*.log || true
	@tclsh flow/grade_timing.tcl verdicts $(GRADE_OUT)/timing $(GRADE_ROUTED) $(ROUTED_PERIOD) \
	  $(GRADE_PERIOD) $(ROUTED_PERIOD) | tee $(GRADE_OUT)/grade_timing.txt; exit $${PIPESTATUS[0]}

# The RTL bench runs the workload test at each period with a monitor of
# every register bit, memory output, clock gate and input of the netlist,
# and the typical corner's sessions take that activity. The sign-off run's
# figure, where there is one, calibrates the result.
GRADE_POWER  = $(abspath $(GRADE_OUT))/power
GRADE_RTL    = $(shell cd $(GRADE_TREE) && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
GRADE_BENCH  = $(shell cd $(GRADE_TREE) && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

grade-power: grade-sdc $(GRADE_FINAL)/smap.def $(GRADE_FINAL)/smap.spef $(GRADE_FINAL)/smap.v flow/grade_power.py flow/grade_power.tcl
	@mkdir -p $(GRADE_POWER) && rm -f $(GRADE_POWER)/power_*.txt
	@python3 flow/grade_power.py monitor $(GRADE_FINAL)/smap.v $(GRADE_POWER)
	@cd $(GRADE_TREE) && verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-MULTITOP -Wwarn-SELRANGE --x-initial unique --x-assign unique -j 4 \
	  -Itb -Imodel -Irtl --Mdir $(GRADE_POWER)/obj -o bench sim/*.sv $(GRADE_RTL) $(GRADE_BENCH) \
	  $(GRADE_POWER)/grade_monitor.sv > $(GRADE_POWER)/build.log 2>&1 || { tail -20 $(GRADE_POWER)/build.log; exit 1; }
	@! grep "^%Warning-SELRANGE: $(GRADE_POWER)/grade_monitor.sv" $(GRADE_POWER)/build.log \
	  || { echo "grade_power: FAIL the monitor selects bits that the RTL does not have"; exit 1; }
	@for period in $(GRADE_PERIOD) $(ROUTED_PERIOD); do \
	  python3 flow/grade_power.py activity $(GRADE_POWER)/obj/bench $$period $(GRADE_POWER)/grade_monitor.map \
	    $(GRADE_POWER)/activity_$$period.saif || exit 1; \
	done
	@for period in $(GRADE_PERIOD) $(ROUTED_PERIOD); do \
	  PERIOD=$$period SDC=$(GRADE_OUT)/smap_func_$$period.sdc SAIF=$(GRADE_POWER)/activity_$$period.saif \
	    COUNT=$(GRADE_POWER)/activity_$$period.count DEF=$(GRADE_FINAL)/smap.def SPEF=$(GRADE_FINAL)/smap.spef \
	    OUT=$(GRADE_POWER)/power_$$period.txt \
	    $(OPENROAD) -threads 1 -no_init -exit flow/grade_power.tcl > $(GRADE_POWER)/power_$$period.log 2>&1 & \
	done; wait
	@grep -h "^grade_power: FAIL" $(GRADE_POWER)/power_*.log || true
	@python3 flow/grade_power.py report signoff/smap.limits.toml $(GRADE_POWER)/power_$(GRADE_PERIOD).txt \
	  $(GRADE_POWER)/power_$(ROUTED_PERIOD).txt $(if $(GRADE_SIGNOFF),--signoff $(GRADE_SIGNOFF) --def $(GRADE_FINAL)/smap.def) \
	  | tee $(GRADE_OUT)/grade_power.txt; exit $${PIPESTATUS[0]}

# A period line that the substitution cannot find must stop the timing
# before any session, a power report without its macro group must fail, and
# the verdicts must fail a routed register-path figure moved by 1 ps.
grade-cases: $(GRADE_CASES)
	@mkdir -p $(GRADE_OUT)/cases
	@if $(MAKE) --no-print-directory grade-timing GRADE_FUNC_SDC=tests/cases/grade_func_period_expr.sdc \
	     GRADE_OUT=$(GRADE_OUT)/cases > $(GRADE_OUT)/cases/timing.log 2>&1; then \
	  echo "MISSED tests/cases/grade_func_period_expr.sdc: grade-timing passed"; exit 1; \
	elif grep -q "^FAIL  sdc_$(GRADE_PERIOD)  0 core_clk_period lines" $(GRADE_OUT)/cases/timing.log \
	     && ! ls $(GRADE_OUT)/cases/timing/*.log > /dev/null 2>&1; then \
	  echo "CAUGHT tests/cases/grade_func_period_expr.sdc: $$(grep -m 1 '^FAIL' $(GRADE_OUT)/cases/timing.log)"; \
	else echo "BROKEN tests/cases/grade_func_period_expr.sdc"; tail -5 $(GRADE_OUT)/cases/timing.log; exit 1; fi
	@if python3 flow/grade_power.py report signoff/smap.limits.toml tests/cases/grade_power_no_macro.txt \
	     tests/cases/grade_power_no_macro.txt > $(GRADE_OUT)/cases/power.log 2>&1; then \
	  echo "MISSED tests/cases/grade_power_no_macro.txt: the power report passed"; exit 1; \
	elif grep -q "FAIL no macro group" $(GRADE_OUT)/cases/power.log; then \
	  echo "CAUGHT tests/cases/grade_power_no_macro.txt: $$(cat $(GRADE_OUT)/cases/power.log)"; \
	else echo "BROKEN tests/cases/grade_power_no_macro.txt"; cat $(GRADE_OUT)/cases/power.log; exit 1; fi
	@routed=$(GRADE_OUT)/cases/routed; rm -rf $$routed && mkdir -p $$routed; \
	cp $(GRADE_ROUTED) $$routed/eco.log; \
	awk '$$1 == "ff" && $$2 == "min" { $$5 = $$5 + 1.0 } { print }' $(dir $(GRADE_ROUTED))internal.rpt > $$routed/internal.rpt; \
	if cmp -s $(dir $(GRADE_ROUTED))internal.rpt $$routed/internal.rpt; then echo "BROKEN grade-cases: the register-path copy did not change"; exit 1; \
	elif tclsh flow/grade_timing.tcl verdicts $(GRADE_OUT)/timing $$routed/eco.log $(ROUTED_PERIOD) $(GRADE_PERIOD) $(ROUTED_PERIOD) \
	     > $$routed/verdicts.log 2>&1; then echo "MISSED grade-cases: a routed register-path figure moved by 1 ps passed"; exit 1; \
	elif [ "$$(grep -c '^FAIL' $$routed/verdicts.log)" = 1 ] && grep -q '^FAIL  same_as_route_ff_min ' $$routed/verdicts.log; then \
	  echo "CAUGHT grade-cases: $$(grep -m 1 '^FAIL' $$routed/verdicts.log | tr -s ' ')"; \
	else echo "BROKEN grade-cases: the moved figure"; grep '^FAIL' $$routed/verdicts.log; exit 1; fi

final-picture: $(SMAP_BUILD)/final/smap_final.png $(SMAP_BUILD)/final/smap_spares.png

$(SMAP_BUILD)/final/smap_final.png: $(SMAP_BUILD)/final/smap.def flow/picture.tcl
	$(call run_picture,flow/picture.tcl,final,$(SMAP_BUILD)/final/picture.log)

# The final layout with the spare groups and revision tie pairs marked
$(SMAP_BUILD)/final/smap_spares.png: $(SMAP_BUILD)/final/smap.def $(SMAP_BUILD)/final/smap.gds flow/spare_picture.py
	DEF=$(SMAP_BUILD)/final/smap.def GDS=$(SMAP_BUILD)/final/smap.gds PNG=$@ \
	  $(KLAYOUT) -zz -r flow/spare_picture.py > $(SMAP_BUILD)/final/spare_picture.log 2>&1 \
	  || { tail -20 $(SMAP_BUILD)/final/spare_picture.log; exit 1; }

# ---------------------------------------------------------------- congestion map
# The global router's congestion on the clocked placement, as a report and
# a heat map picture.
.PHONY: congestion
congestion: $(SMAP_BUILD)/cts/smap.odb flow/congestion.tcl
	@mkdir -p $(SMAP_BUILD)/route
	$(call run_picture,flow/congestion.tcl,route,$(SMAP_BUILD)/route/congestion.log)
	@sed -n '/Final congestion report/,/^Total/p' $(SMAP_BUILD)/route/congestion.log

# ---------------------------------------------------------------- picture and checks
picture: $(SMAP_BUILD)/place/smap_place.png

$(SMAP_BUILD)/place/smap_place.png: $(SMAP_BUILD)/place/smap.odb flow/picture.tcl
	$(call run_picture,flow/picture.tcl,place,$(SMAP_BUILD)/place/picture.log)

# The scan items read the chain list of the scan stage.
check-floorplan: $(SMAP_BUILD)/place/smap.odb $(SMAP_BUILD)/scan/smap.odb
	@$(call run_check,flow/check_floorplan.tcl,$(SMAP_BUILD)/place/smap.def,$(SMAP_BUILD)/place/check_floorplan.log)

# The power sources of the sign-off settings must be the bump sites that
# flow/bump_sites.py draws on the floorplan, each on its net's straps, and
# the first outline's sites must fail on this die.
BUMP_CASE := tests/cases/bump_sites_first_outline.toml

.PHONY: check-bumps check-bumps-cases
check-bumps: $(SMAP_BUILD)/floorplan/smap.odb flow/bump_sites.py
	@python3 flow/bump_sites.py $(SMAP_BUILD)/floorplan/smap.def | diff -q - <(grep '^sources\.' signoff/smap_block.toml) > /dev/null \
	  || { echo "check-bumps: FAIL the sources of signoff/smap_block.toml are not the floorplan's bump sites"; exit 1; }
	python3 flow/bump_sites.py $(SMAP_BUILD)/floorplan/smap.def --check signoff/smap_block.toml

check-bumps-cases: $(SMAP_BUILD)/floorplan/smap.odb flow/bump_sites.py $(BUMP_CASE)
	@expect=$$(sed -n 's/^# expect: //p' $(BUMP_CASE)); \
	if python3 flow/bump_sites.py $(SMAP_BUILD)/floorplan/smap.def --check $(BUMP_CASE) > $(BUILD)/bump_case.log 2>&1; then \
	  echo "MISSED $(BUMP_CASE)"; exit 1; \
	elif grep -q "^FAIL .*$$expect" $(BUILD)/bump_case.log; then echo "CAUGHT $(BUMP_CASE): $$(grep -m 1 '^FAIL' $(BUILD)/bump_case.log | cut -c1-120)"; \
	else echo "BROKEN $(BUMP_CASE)"; cat $(BUILD)/bump_case.log; exit 1; fi

# Release 2.1 must be a drop-in for release 2.0: the same LEF outline, pins
# and bump sites, with OBS left out. Each case plants one move in copies of
# this build's LEF and bump sites, and is judged against this build's own
# footprint, so that it does not hang on how the build compares with 2.0.
FOOTPRINT_REFERENCE := flow/footprint_2.0.txt
FOOTPRINT_CASES     := $(wildcard tests/cases/footprint_moved_*.txt)
FOOTPRINT_BUILD     := $(SMAP_BUILD)/footprint
# A metal-only change's views are checked against the bump sites of its
# base's floorplan (FOOTPRINT_FLOORPLAN), which the change cannot alter.
FOOTPRINT_FLOORPLAN ?= $(SMAP_BUILD)/floorplan
FOOTPRINT_INPUTS    := $(SMAP_BUILD)/views/smap.lef $(FOOTPRINT_FLOORPLAN)/smap.odb flow/bump_sites.py flow/footprint.py

.PHONY: check-footprint check-footprint-cases
check-footprint: $(FOOTPRINT_INPUTS) $(FOOTPRINT_REFERENCE)
	@mkdir -p $(FOOTPRINT_BUILD)
	python3 flow/footprint.py check $(SMAP_BUILD)/views/smap.lef --sites $(FOOTPRINT_FLOORPLAN)/smap.def \
	  $(FOOTPRINT_REFERENCE) --out $(FOOTPRINT_BUILD)/footprint.txt

check-footprint-cases: $(FOOTPRINT_INPUTS) $(FOOTPRINT_CASES)
	@rm -rf $(FOOTPRINT_BUILD)/cases && mkdir -p $(FOOTPRINT_BUILD)/cases
	@python3 flow/footprint.py write $(SMAP_BUILD)/views/smap.lef --sites $(FOOTPRINT_FLOORPLAN)/smap.def \
	  --out $(FOOTPRINT_BUILD)/cases/unmoved.txt
	@python3 flow/bump_sites.py $(FOOTPRINT_FLOORPLAN)/smap.def > $(FOOTPRINT_BUILD)/cases/bump_sites.toml
	@caught=0; missed=0; for case in $(FOOTPRINT_CASES); do \
	  copy=$(FOOTPRINT_BUILD)/cases/$$(basename $$case .txt); expect=$$(sed -n 's/^# expect: //p' $$case); \
	  cp $(SMAP_BUILD)/views/smap.lef $$copy.lef; cp $(FOOTPRINT_BUILD)/cases/bump_sites.toml $$copy.toml; \
	  if [ -z "$$expect" ]; then echo "BROKEN $$case: no expected item"; missed=$$((missed + 1)); \
	  elif ! python3 flow/footprint.py move $$case $$copy.lef $$copy.toml > $$copy.log 2>&1; then \
	    echo "BROKEN $$case: $$(tail -1 $$copy.log)"; missed=$$((missed + 1)); \
	  elif python3 flow/footprint.py check $$copy.lef --sources $$copy.toml $(FOOTPRINT_BUILD)/cases/unmoved.txt \
	      --out $$copy.footprint.txt >> $$copy.log 2>&1; then \
	    echo "MISSED $$case: the footprint check passed"; missed=$$((missed + 1)); \
	  elif [ "$$(grep -c '^  [-+] ' $$copy.log)" = "$$(sed -n 's/^FAIL  footprint: \([0-9]*\) items\{0,1\} differ.*/\1/p' $$copy.log)" ] \
	      && ! grep '^  [-+] ' $$copy.log | grep -qvF "$$expect"; then \
	    echo "CAUGHT $$case: $$(grep '^  [-+] ' $$copy.log | sed 's/^  //' | paste -sd ' ' -)"; caught=$$((caught + 1)); \
	  else echo "BROKEN $$case: the check failed for another reason"; grep -v '^INFO' $$copy.log; missed=$$((missed + 1)); fi; \
	done; test $$missed -eq 0 -a $$caught -gt 0

# Each bad floorplan of tests/cases must fail the check on the item that its
# header names. So must each bad chain list, and each flop whose scan mux a
# case takes out of the placed layout, both judged with this build's
# placement.
FLOORPLAN_CASES := $(wildcard tests/cases/floorplan_*.def)
CHAIN_CASES     := $(wildcard tests/cases/chains_*.txt)
MUX_CASES       := $(wildcard tests/cases/scan_mux_*.txt)

.PHONY: check-floorplan-cases
check-floorplan-cases: flow/check_floorplan.tcl $(FLOORPLAN_CASES) $(CHAIN_CASES) $(MUX_CASES) $(SMAP_BUILD)/place/smap.odb
	@mkdir -p $(BUILD)/floorplan_cases; missed=0; for case in $(FLOORPLAN_CASES); do \
	  expect=$$(sed -n 's/^# expect: //p' $$case); log=$(BUILD)/floorplan_cases/$$(basename $$case .def).log; \
	  DEF=$$case FLOORPLAN_DEF=$$case $(OPENROAD) -no_init -exit flow/check_floorplan.tcl > $$log 2>&1; status=$$?; \
	  if [ -z "$$expect" ]; then echo "BROKEN $$case: no expected item"; missed=$$((missed + 1)); \
	  elif [ $$status -ne 0 ] && grep -q "^FAIL  $$expect " $$log; then echo "CAUGHT $$case: $$(grep -m 1 "^FAIL  $$expect " $$log | tr -s ' ')"; \
	  else echo "MISSED $$case: no FAIL of $$expect (exit $$status)"; missed=$$((missed + 1)); fi; \
	done; test $$missed -eq 0
	@log=$(BUILD)/floorplan_cases/macro_mirrored.log; \
	DEF=$(SMAP_BUILD)/place/smap.def FLIP_MACRO='g_lane\[0\].u_lane.u_coef_ram.u_macro' \
	  $(OPENROAD) -no_init -exit flow/check_floorplan.tcl > $$log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -q '^FAIL  macro g_lane.*0.*u_coef_ram' $$log; then \
	  echo "CAUGHT lane 0 memory mirrored: $$(grep -m 1 '^FAIL  macro g_lane' $$log | tr -s ' ')"; \
	else echo "MISSED lane 0 memory mirrored: no FAIL of its macro item (exit $$status)"; exit 1; fi
	@missed=0; for case in $(CHAIN_CASES) $(MUX_CASES); do \
	  expect=$$(sed -n 's/^# expect: //p' $$case); log=$(BUILD)/floorplan_cases/$$(basename $$case .txt).log; \
	  case $$case in \
	    */chains_*) setting="CHAINS=$$case" ;; \
	    *) setting="BYPASS_MUX=$$(grep -v '^#' $$case | head -1)" ;; \
	  esac; \
	  env "$$setting" DEF=$(SMAP_BUILD)/place/smap.def $(OPENROAD) -no_init -exit flow/check_floorplan.tcl > $$log 2>&1; status=$$?; \
	  if [ -z "$$expect" ]; then echo "BROKEN $$case: no expected item"; missed=$$((missed + 1)); \
	  elif [ $$status -ne 0 ] && grep -q "^FAIL  $$expect " $$log; then echo "CAUGHT $$case: $$(grep -m 1 "^FAIL  $$expect " $$log | tr -s ' ')"; \
	  else echo "MISSED $$case: no FAIL of $$expect (exit $$status)"; missed=$$((missed + 1)); fi; \
	done; test $$missed -eq 0
	@$(MAKE) --no-print-directory floorplan-gap-case

# The floorplan stage must stop on a macro column whose gaps are below the
# halo: a copy of the flow with a halo of 0.70 um, which the intended gaps hold and the placed ones do not.
GAP_CASE := $(BUILD)/floorplan_cases/gap

.PHONY: floorplan-gap-case
floorplan-gap-case: $(SMAP_BUILD)/synth/smap.v
	@rm -rf $(GAP_CASE) && mkdir -p $(GAP_CASE)/tree $(GAP_CASE)/smap/synth
	@git ls-files flow constraints | rsync -a --files-from=- . $(GAP_CASE)/tree
	@cp $(SMAP_BUILD)/synth/smap.v $(GAP_CASE)/smap/synth/
	@sed -i 's/^set macro(halo_y) .*/set macro(halo_y)            0.70/' $(GAP_CASE)/tree/flow/settings.tcl
	@cd $(GAP_CASE)/tree && SMAP_BUILD=$(abspath $(GAP_CASE))/smap $(LAYOUT_TOOL) -threads $(LAYOUT_THREADS) -no_init -exit \
	  flow/floorplan.tcl > ../floorplan.log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -q "gap below the 0.70 um halo" ../floorplan.log; then \
	  echo "CAUGHT halo 0.70 um: $$(grep -m 1 -o 'floorplan: column at [^\n]*halo' ../floorplan.log)"; \
	else echo "MISSED halo 0.70 um: the floorplan stage did not stop on the gaps (exit $$status)"; exit 1; fi

early: $(SMAP_BUILD)/place/smap.odb
	signoff run signoff/smap.toml --early $(SMAP_BUILD)/place/smap.def

check-slvt: $(SMAP_BUILD)/place/smap.odb
	@$(call run_check,flow/check_slvt.tcl,$(SMAP_BUILD)/place/smap.def,$(SMAP_BUILD)/place/check_slvt.log)

# Ten worst setup paths at SS and hold paths at FF of each mode, on the
# final layout with its extracted parasitics
PATH_REPORTS := func_SS_max func_FF_min shift_SS_max shift_FF_min

.PHONY: worst-paths
worst-paths: $(SMAP_BUILD)/final/smap.def flow/worst_paths.tcl
	@mkdir -p $(SMAP_BUILD)/paths
	@status=0; for report in $(PATH_REPORTS); do \
	  set -- $$(echo $$report | tr _ ' '); \
	  MODE=$$1 CORNER=$$2 DELAY=$$3 SPEF=$(SMAP_BUILD)/final/smap.spef OUT=$(SMAP_BUILD)/paths/$$report.txt \
	    $(call run_check,flow/worst_paths.tcl,$(SMAP_BUILD)/final/smap.def,$(SMAP_BUILD)/paths/$$report.log) > /dev/null & \
	done; \
	for report in $(PATH_REPORTS); do wait -n || status=1; done; \
	for report in $(PATH_REPORTS); do cat $(SMAP_BUILD)/paths/$$report.txt || status=1; echo; done; \
	exit $$status

# Late func SS endpoints of a stage by unit and pipeline stage, on
# estimated wires until routing and on the extracted parasitics of the final
# layout (STAGE=place, cts or final)
STAGE ?= place
PATH_CLASS_LIMIT ?= 60

.PHONY: path-classes
path-classes: $(SMAP_BUILD)/$(STAGE)/smap.def flow/path_classes.tcl
	@mkdir -p $(SMAP_BUILD)/paths
	@DEF=$(SMAP_BUILD)/$(STAGE)/smap.def LIMIT=$(PATH_CLASS_LIMIT) OUT=$(SMAP_BUILD)/paths/classes_$(STAGE).txt \
	  $(if $(filter final,$(STAGE)),SPEF=$(SMAP_BUILD)/final/smap.spef) $(if $(filter cts,$(STAGE)),CLOCKED=1) \
	  $(OPENROAD) -no_init -exit flow/path_classes.tcl > $(SMAP_BUILD)/paths/classes_$(STAGE).log 2>&1 \
	  || { tail -3 $(SMAP_BUILD)/paths/classes_$(STAGE).log; exit 1; }
	@cat $(SMAP_BUILD)/paths/classes_$(STAGE).txt

# Spare groups and revision tie pairs of the final layout against the
# specification's plan, with the groups listed by location. The bad case
# takes groups out of the layout first and must fail.
SPARE_CASE := tests/cases/spares_removed.txt

.PHONY: check-spares check-spares-cases spare-table
check-spares: $(FINAL_FILES) flow/check_spares.tcl
	@TABLE=$(SMAP_BUILD)/final/spares.txt $(call run_check,flow/check_spares.tcl,$(SMAP_BUILD)/final/smap.def,$(SMAP_BUILD)/final/check_spares.log)

check-spares-cases: $(FINAL_FILES) flow/check_spares.tcl $(SPARE_CASE)
	@REMOVE="$$(grep -v '^#' $(SPARE_CASE) | tr '\n' ' ')" DEF=$(SMAP_BUILD)/final/smap.def FLAGS=$(SMAP_BUILD)/final/smap.flags \
	  $(OPENROAD) -no_init -exit flow/check_spares.tcl > $(SMAP_BUILD)/final/check_spares_case.log 2>&1; status=$$?; \
	if grep -q "^FAIL  could not check" $(SMAP_BUILD)/final/check_spares_case.log; then \
	  echo "BROKEN $(SPARE_CASE): $$(grep -h '^FAIL  could not' $(SMAP_BUILD)/final/check_spares_case.log)"; exit 1; \
	elif [ $$status -ne 0 ]; then \
	  echo "CAUGHT $(SPARE_CASE): $$(grep -h '^FAIL' $(SMAP_BUILD)/final/check_spares_case.log | awk '{print $$2}' | tr '\n' ' ')"; \
	else echo "MISSED $(SPARE_CASE): the spare check passed"; exit 1; fi

# The groups by location, for the integration notes: a generated file that
# is committed (doc/spare_groups.rst) and names the run that made it.
SPARE_RUN   ?= local
SPARE_CHECK ?= check-spares
SPARE_TABLE ?= $(SMAP_BUILD)/final/spares.txt
spare-table: $(SPARE_CHECK)
	@{ echo ".. Generated by make spare-table (flow/check_spares.tcl) from the final layout of run $(SPARE_RUN);"; \
	  echo ".. do not edit."; echo ""; \
	  echo "================================"; echo "delphos-smap spare cell groups"; echo "================================"; echo ""; \
	  echo "Each group's centre in um from the die's lower left corner, its cell count,"; \
	  echo "the cells that a metal-only change uses and the clock of its flops; then"; \
	  echo "the spare flops left in each clock domain and the spare tie cell of each"; \
	  echo "revision bit. Run $(SPARE_RUN)."; echo ""; \
	  echo "::"; echo ""; sed 's/^./  &/' $(SPARE_TABLE); } > doc/spare_groups.rst
	@echo "spare-table: doc/spare_groups.rst written from $(SPARE_TABLE)"

check-route: $(SMAP_BUILD)/eco/smap.odb
	tclsh flow/check_route.tcl $(SMAP_BUILD)/eco/timing.rpt signoff/pending

# Every bad report written for the routed check must fail it.
check-route-cases: flow/check_route.tcl
	@failed=0; for report in tests/cases/route_*.rpt; do \
	  if tclsh flow/check_route.tcl $$report signoff/pending > /dev/null; then \
	    echo "FAIL  $$report passes the routed check"; failed=$$((failed + 1)); \
	  else echo "PASS  $$report fails the routed check"; fi; \
	done; test $$failed -eq 0

# ---------------------------------------------------------------- excepted endpoints
# Endpoints of each path exception of one mode on a final layout (smap.v and
# smap.spef), held to the sign-off record of the same layout and mode.
EXCEPT_LAYOUT ?= $(SMAP_BUILD)/final
EXCEPT_MODE   ?= func
EXCEPT_RECORD ?= $(BUILD)/signoff/smap/timing/$(EXCEPT_MODE)/SS/audit.tsv
EXCEPT_OUT    ?= $(BUILD)/except/$(EXCEPT_MODE)

# The bad records hold release 2.1's functional record (run r28), so they
# run on release 2.1's layout, which the flow builds at commit 73d88ad. Each
# must fail at exactly the line that its header names.
EXCEPT_CASE_LAYOUT ?= $(SMAP_BUILD)/final
EXCEPT_CASES       := $(wildcard tests/cases/excepted_*.tsv)

.PHONY: excepted-endpoints excepted-endpoints-cases
excepted-endpoints excepted-endpoints-cases: LAYOUT_THREADS := 4

excepted-endpoints: flow/excepted_endpoints.tcl flow/corners.tcl $(EXCEPT_LAYOUT)/smap.v $(EXCEPT_LAYOUT)/smap.spef $(EXCEPT_RECORD)
	@mkdir -p $(EXCEPT_OUT)
	@$(call run_timing,flow/excepted_endpoints.tcl,$(EXCEPT_OUT)/excepted.log, \
	  MODE=$(EXCEPT_MODE) FINAL=$(EXCEPT_LAYOUT) RECORD=$(EXCEPT_RECORD) OUT=$(EXCEPT_OUT)/endpoints.tsv)

excepted-endpoints-cases: flow/excepted_endpoints.tcl flow/corners.tcl $(EXCEPT_CASE_LAYOUT)/smap.v $(EXCEPT_CASE_LAYOUT)/smap.spef $(EXCEPT_CASES)
	@mkdir -p $(EXCEPT_OUT)/cases
	@status=0; for case in $(EXCEPT_CASES); do \
	  name=$$(basename $$case .tsv); expected=$$(sed -n 's/^# fails at: //p' $$case); \
	  if ( $(call run_timing,flow/excepted_endpoints.tcl,$(EXCEPT_OUT)/cases/$$name.log, \
	    MODE=func FINAL=$(EXCEPT_CASE_LAYOUT) RECORD=$$case OUT=$(EXCEPT_OUT)/cases/$$name.tsv) ) > /dev/null; then \
	    echo "MISSED $$case: the record passed"; status=1; continue; fi; \
	  failed=$$(grep '^FAIL  ' $(EXCEPT_OUT)/cases/$$name.log | grep -v 'exceptions differ from the record$$'); \
	  if [ -n "$$expected" ] && [ $$(echo "$$failed" | wc -l) -eq 1 ] && echo "$$failed" | grep -qF "$$expected "; then \
	    echo "CAUGHT $$case: $$(echo "$$failed" | tr -s ' ' | cut -c1-120)"; \
	  else echo "BROKEN $$case: expected one failure at '$$expected', got: $$failed"; status=1; fi; \
	done; exit $$status

# Where a unit's cells stand on a layout, counted by the bands of the
# floorplan and by side of the keep-out (specification, section 8.3)
EXTENT_DEF   ?= $(SMAP_BUILD)/final/smap.def
EXTENT_CELLS ?= u_ring_node.*
EXTENT_BANDS := west 1.08 47.574 carrier_0 47.574 103.14 center 103.14 124.47 carrier_1 124.47 180.036 east 180.036 206.01

.PHONY: cell-extent
cell-extent: flow/cell_extent.tcl
	@DEF=$(EXTENT_DEF) CELLS='$(EXTENT_CELLS)' BANDS="$(EXTENT_BANDS)" KEEPOUT_Y="51.84 73.17" \
	  $(OPENROAD) -no_init -exit flow/cell_extent.tcl > $(BUILD)/cell_extent.log 2>&1; status=$$?; \
	grep "^ *cell_extent\|^  " $(BUILD)/cell_extent.log; exit $$status

# ---------------------------------------------------------------- hand-off views
# A LEF abstract, a timing model at each corner, the final netlist,
# parasitics and GDS, both modes' constraints and the routed trunk reports.
VIEWS         := $(SMAP_BUILD)/views
VIEW_CORNERS  := ss ff tt
VIEW_MODES    := func shift
MODEL_CORNERS := ss ff
VIEW_FILES    := $(VIEWS)/smap.lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/smap_$(corner).lib) \
                 $(addprefix $(VIEWS)/,smap.v smap.spef smap.gds) \
                 $(foreach mode,$(VIEW_MODES),$(VIEWS)/smap_$(mode).sdc) \
                 $(VIEWS)/trunk_report_ss.txt $(VIEWS)/trunk_report_ff.txt

.PHONY: views check-views
views:
	@$(MAKE) --no-print-directory -j 4 $(VIEW_FILES)

$(VIEWS)/smap.lef: $(SMAP_BUILD)/final/smap.def flow/settings.tcl flow/setup.tcl flow/abstract.tcl
	@mkdir -p $(VIEWS)
	$(call run_layout,flow/abstract.tcl,$(VIEWS)/abstract.log)

$(VIEWS)/smap.v $(VIEWS)/smap.spef $(VIEWS)/smap.gds $(VIEWS)/trunk_report_ss.txt $(VIEWS)/trunk_report_ff.txt: $(VIEWS)/%: $(SMAP_BUILD)/final/%
	@mkdir -p $(VIEWS)
	ln -f $< $@ 2>/dev/null || cp $< $@

# Each mode's constraints stand alone, with the files that they source
# written in place and every port budget's reference pin named. The same
# session records the routed block's worst slack in that mode.
$(VIEWS)/smap_%.sdc $(VIEWS)/routed_timing_%.rpt: constraints/smap_%.sdc $(SMAP_SDC) $(FINAL_FILES) \
                                                 flow/settings.tcl flow/setup.tcl flow/corners.tcl flow/handoff_sdc.tcl
	@mkdir -p $(VIEWS)
	MODE=$* $(call run_session,flow/handoff_sdc.tcl,$(VIEWS)/handoff_sdc_$*.log)

# The models are timed without the input drivers, which would count the
# clock port's driver into every arc.
$(VIEWS)/model/smap_func.sdc: $(VIEWS)/smap_func.sdc
	@mkdir -p $(dir $@)
	sed '/^set_driving_cell/d' $< > $@

$(VIEWS)/smap_%.lib: $(FINAL_FILES) $(VIEWS)/model/smap_func.sdc \
                     flow/settings.tcl flow/setup.tcl flow/corners.tcl flow/timing_model.tcl
	CORNER=$* SDC=$(VIEWS)/model/smap_func.sdc $(call run_layout,flow/timing_model.tcl,$(VIEWS)/timing_model_$*.log)

# Every part runs even when another one fails: the LEF and Liberty ports,
# each mode's constraints in a fresh session, and each model's values
# against the routed block. The parts run side by side, each printing into a
# file of its own, which are shown in this order once all have ended.
CHECK_VIEWS_OUT := $(VIEWS)/check_views_parts

check-views: $(VIEW_FILES) flow/check_views.tcl
	@rm -rf $(CHECK_VIEWS_OUT) && mkdir -p $(CHECK_VIEWS_OUT); \
	( CORNERS="$(VIEW_CORNERS)" VIEWS=$(VIEWS) $(call run_check,flow/check_views.tcl,$(SMAP_BUILD)/final/smap.def,$(VIEWS)/check_views.log) ) \
	  > $(CHECK_VIEWS_OUT)/0_views.txt 2>&1 || touch $(CHECK_VIEWS_OUT)/0_views.failed & \
	for mode in $(VIEW_MODES); do \
	  $(MAKE) --no-print-directory check-sdc MODE=$$mode > $(CHECK_VIEWS_OUT)/1_sdc_$$mode.txt 2>&1 \
	    || touch $(CHECK_VIEWS_OUT)/1_sdc_$$mode.failed & \
	done; \
	for corner in $(MODEL_CORNERS); do \
	  { $(MAKE) --no-print-directory check-model CORNER=$$corner || touch $(CHECK_VIEWS_OUT)/2_model_$$corner.failed; } \
	    > $(CHECK_VIEWS_OUT)/2_model_$$corner.txt 2>&1 & \
	  { $(MAKE) --no-print-directory check-model CORNER=$$corner MODEL_DRIVER=$(BUDGET_DRIVER) \
	      MODEL_LIMIT_PS=$(BUDGET_MARGIN_PS) || touch $(CHECK_VIEWS_OUT)/3_driver_$$corner.failed; } \
	    > $(CHECK_VIEWS_OUT)/3_driver_$$corner.txt 2>&1 & \
	done; \
	wait; \
	cat $(CHECK_VIEWS_OUT)/*.txt; \
	parts=$$(ls $(CHECK_VIEWS_OUT)/*.txt | wc -l); failed=$$(ls $(CHECK_VIEWS_OUT) | grep -c '\.failed$$'); \
	echo "check-views: $$parts parts, $$failed failed"; \
	test $$parts -eq 7 -a $$failed -eq 0

# One mode's constraints, from the views or from HANDOFF_SDC
MODE        ?= func
HANDOFF_SDC ?= $(VIEWS)/smap_$(MODE).sdc

.PHONY: check-sdc check-model
check-sdc: $(HANDOFF_SDC) $(VIEWS)/routed_timing_$(MODE).rpt flow/check_sdc.tcl
	@$(call run_timing,flow/check_sdc.tcl,$(VIEWS)/check_sdc_$(basename $(notdir $(HANDOFF_SDC))).log, \
	  MODE=$(MODE) SDC=$(HANDOFF_SDC) ROUTED=$(VIEWS)/routed_timing_$(MODE).rpt FINAL=$(SMAP_BUILD)/final)

# One corner's model against the block's figures, measured afresh unless
# PORT_TABLE gives them. MODEL_DRIVER times both with that cell at every
# input in place of the model's own ideal input edges.
CORNER       ?= ss
PORT_TABLE   ?=
MODEL_DRIVER ?=
MODEL_LIMIT_PS ?= 2.0
MODEL_ENV     = CORNER=$(CORNER) VIEWS=$(VIEWS) FINAL=$(SMAP_BUILD)/final LIMIT_PS=$(MODEL_LIMIT_PS) $(if $(MODEL_DRIVER),DRIVER=$(MODEL_DRIVER))

# The budgets' input driver. With it at every input the model's input hold
# reads up to 3.7 ps below the block's (ring_in, run r12), so check-views
# holds that case to the 4 ps hold margin that the integration notes ask of
# the chip at the west and south inputs.
BUDGET_DRIVER    := BUFx2_ASAP7_75t_L
BUDGET_MARGIN_PS := 4.0
MODEL_CASE    = $(if $(PORT_TABLE),_$(basename $(notdir $(PORT_TABLE))))$(if $(MODEL_DRIVER),_$(MODEL_DRIVER))
BLOCK_TABLE   = $(VIEWS)/model/port_timing_$(CORNER)$(if $(MODEL_DRIVER),_$(MODEL_DRIVER)).txt
WRITER_TABLE  = $(VIEWS)/model/port_timing_writer_$(CORNER)$(if $(MODEL_DRIVER),_$(MODEL_DRIVER)).txt

# The block is measured in the sign-off timer and in the timer that writes
# the models; a given PORT_TABLE stands for both.
check-model: $(VIEWS)/smap_$(CORNER).lib $(FINAL_FILES) flow/check_model.tcl
	@$(if $(PORT_TABLE),,$(call run_timing,flow/check_model.tcl,$(basename $(BLOCK_TABLE)).log, \
	  ROLE=block $(MODEL_ENV) TABLE=$(BLOCK_TABLE)) && \
	$(call run_layout_timing,flow/check_model.tcl,$(basename $(WRITER_TABLE)).log, \
	  ROLE=block $(MODEL_ENV) TABLE=$(WRITER_TABLE)) &&) \
	$(call run_timing,flow/check_model.tcl,$(VIEWS)/check_model_$(CORNER)$(MODEL_CASE).log, \
	  ROLE=model $(MODEL_ENV) TABLE=$(or $(PORT_TABLE),$(BLOCK_TABLE)) WRITER_TABLE=$(or $(PORT_TABLE),$(WRITER_TABLE)) \
	  REPORT=$(VIEWS)/model_vs_routed_$(CORNER)$(MODEL_CASE).rpt)
