# ============================================================================
# eco.mk
# Release 2.2 immediate mute: patched copy, metal-only ECO and checks
# ============================================================================
# Release 2.2 made the immediate chain mute in metal on release 2.1's base
# layers. From release 2.3 the mute is in the RTL and the layout is built
# from it, so neither the Makefile nor CI includes these rules. They run, with
# the patches of eco/immediate/ and the edit list flow/metal_edits/immediate.txt,
# at commit 73d88ad, whose tree is release 2.1's with this file included.
#
# There the base stays release 2.1: rtl/, tb/, model/, constraints/ and the
# flow build its database in $(SMAP_BUILD). The change stands as patches in
# eco/immediate/, which are applied to a copy of the tree, and as the edit list
# flow/metal_edits/immediate.txt, which the metal-only ECO stage runs on the
# base's final routed database. The result is laid out as a build folder of
# its own, $(IMMEDIATE_BUILD), with the copy's synthesis, the ECO's database and
# final views and its scan chain list, so that the project's own checks run
# on it from the copy, unchanged, with that folder as their build.

ECO_PATCHES       := $(sort $(wildcard eco/immediate/*.patch))
ECO_COPY          := $(BUILD)/eco/immediate
ECO_TREE          := $(ECO_COPY)/tree
IMMEDIATE_BUILD   := $(BUILD)/immediate
IMMEDIATE_EDITS   := flow/metal_edits/immediate.txt
IMMEDIATE_METAL    = $(SMAP_BUILD)/metal/immediate
IMMEDIATE_LAYOUT  := $(IMMEDIATE_BUILD)/smap/final
IMMEDIATE_SIGNOFF  = signoff run signoff/smap_immediate.toml

.PHONY: eco-copy eco-synth immediate-eco immediate-layout immediate-checks immediate-signoff immediate-bench immediate-spares-cases

# ---------------------------------------------------------------- patched copy
# The copy is remade when a tracked file or a patch changes. Its
# design.json keeps paths inside the copy for the copy's own make, and a
# second one beside it gives them from the project's root for the sign-off
# command.
ECO_TRACKED = $(shell git ls-files | grep -v "^runs/")

$(ECO_COPY)/inputs.sha256: stamp-always
	$(call content_stamp,$@,patched copy,$(ECO_TRACKED) $(ECO_PATCHES))

$(ECO_COPY)/design.json: $(ECO_COPY)/inputs.sha256
	@rm -rf $(ECO_TREE) && mkdir -p $(ECO_TREE)
	@git ls-files | grep -v '^runs/' | rsync -a --files-from=- . $(ECO_TREE)
	@for patch in $(ECO_PATCHES); do \
	  patch -s -d $(ECO_TREE) -p1 < $$patch || { echo "eco-copy: $$patch does not apply"; exit 1; }; \
	done
	python3 eco/root_paths.py $(ECO_TREE)/design.json $(ECO_TREE) > $@
	@echo "eco-copy: $(words $(ECO_PATCHES)) patches applied in $(ECO_TREE)"

eco-copy: $(ECO_COPY)/design.json

# ---------------------------------------------------------------- synthesis of the copy
# The copy's netlist is the sign-off command's synthesized netlist for the
# change, and its stages guide the equivalence check. Synthesis names each
# new register after the RTL, while the layout holds it in a spare flop
# whose name is fixed with the base layers, so the registers of
# eco/immediate/registers.txt take their spare flop's name, which lets the check
# pair them by name.
ECO_SOURCES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_COPY)/design.json"))["files"]))' 2>/dev/null)

$(IMMEDIATE_BUILD)/smap/synth/inputs.sha256: $(ECO_COPY)/design.json stamp-always
	$(call content_stamp,$@,$(SYNTH_VERSION),$(ECO_COPY)/design.json $(ECO_SOURCES) tools/synth.tcl $(SMAP_SDC))

$(IMMEDIATE_BUILD)/smap/synth/smap_rtl_names.v: $(IMMEDIATE_BUILD)/smap/synth/inputs.sha256
	$(call run_synthesis,$@,constraints/smap_func.sdc,$(ECO_SOURCES))

$(IMMEDIATE_BUILD)/smap/synth/smap.v: $(IMMEDIATE_BUILD)/smap/synth/smap_rtl_names.v eco/immediate/registers.txt eco/register_names.py
	python3 eco/register_names.py $< eco/immediate/registers.txt > $@

eco-synth: $(IMMEDIATE_BUILD)/smap/synth/smap.v

# ---------------------------------------------------------------- metal-only ECO
# The stage runs on the base's final routed database. The release's layout
# folder takes its results with the merged GDS, and is made again when the
# base's final layout, the edit list or a script that the stage reads
# changes in content.
immediate-eco:
	$(MAKE) --no-print-directory metal-eco METAL_EDITS=$(IMMEDIATE_EDITS)

IMMEDIATE_FILES   := smap.def smap.v smap.spef smap.flags smap.gds
IMMEDIATE_SCRIPTS := flow/settings.tcl flow/setup.tcl flow/corners.tcl flow/metal_eco.tcl flow/gds_merge.py

$(IMMEDIATE_BUILD)/inputs.sha256: $(SMAP_BUILD)/eco/smap.odb stamp-always
	$(call content_stamp,$@,$(LAYOUT_VERSION),$(SMAP_BUILD)/final/smap.def $(SMAP_BUILD)/final/smap.flags \
	  $(SMAP_BUILD)/final/smap.spef $(SMAP_BUILD)/scan/chains.txt $(IMMEDIATE_EDITS) $(IMMEDIATE_SCRIPTS))

$(IMMEDIATE_LAYOUT)/smap.def: $(IMMEDIATE_BUILD)/inputs.sha256
	$(MAKE) --no-print-directory metal-gds METAL_EDITS=$(IMMEDIATE_EDITS)
	@mkdir -p $(IMMEDIATE_LAYOUT) $(IMMEDIATE_BUILD)/smap/eco $(IMMEDIATE_BUILD)/smap/scan
	@for file in $(IMMEDIATE_FILES); do ln -f $(IMMEDIATE_METAL)/$$file $(IMMEDIATE_LAYOUT)/$$file; done
	@ln -f $(IMMEDIATE_METAL)/smap.odb $(IMMEDIATE_BUILD)/smap/eco/smap.odb
	@ln -f $(IMMEDIATE_METAL)/chains.txt $(IMMEDIATE_BUILD)/smap/scan/chains.txt

immediate-layout: $(IMMEDIATE_LAYOUT)/smap.def eco-synth
	@echo "immediate-layout: release 2.2 layout in $(IMMEDIATE_LAYOUT)"

# ---------------------------------------------------------------- checks on the result
# Each runs in the copy with the release's layout folder as its build, or
# from the root for the steps named immediate-*. FINAL_GIVEN takes the
# change's final files as they are, and the footprint check reads the base's
# floorplan, so that no stage is built again in that folder.
IMMEDIATE_MAKE  = $(MAKE) --no-print-directory -C $(ECO_TREE) BUILD=$(abspath $(IMMEDIATE_BUILD)) FINAL_GIVEN=1 \
                  EQUIV_VIA=$(abspath $(IMMEDIATE_BUILD))/smap/synth/smap_rtl_names.v \
                  EQUIV_REGISTERS=eco/immediate/registers.txt FOOTPRINT_FLOORPLAN=$(abspath $(SMAP_BUILD))/floorplan
IMMEDIATE_STEPS := xcheck regions gates mute-resets ring-frame product-check lane-record immediate-mute-copy \
                   final-trunk-report immediate-spares immediate-paths immediate-paths-cases scan-sim equiv-eco \
                   equiv-eco-cases reset-bypass views check-views check-footprint final-picture worst-paths leakage

immediate-spares: $(IMMEDIATE_LAYOUT)/smap.def flow/check_spares.tcl
	@TABLE=$(IMMEDIATE_LAYOUT)/spares.txt USED=$(IMMEDIATE_EDITS) START=$(SMAP_BUILD)/final/smap.def $(call run_check,flow/check_spares.tcl,$(IMMEDIATE_LAYOUT)/smap.def,$(IMMEDIATE_LAYOUT)/check_spares.log)

# The spare check of the result must fail when cells that the change uses
# are left out of the list of cells in use.
immediate-spares-cases: $(IMMEDIATE_LAYOUT)/smap.def flow/check_spares.tcl tests/cases/spares_used_forgotten.txt
	@USED=$(IMMEDIATE_EDITS) START=$(SMAP_BUILD)/final/smap.def FORGET="$$(grep -v '^#' tests/cases/spares_used_forgotten.txt | tr '\n' ' ')" \
	  DEF=$(IMMEDIATE_LAYOUT)/smap.def $(OPENROAD) -no_init -exit flow/check_spares.tcl > $(IMMEDIATE_LAYOUT)/check_spares_case.log 2>&1; status=$$?; \
	if grep -q "^FAIL  could not check" $(IMMEDIATE_LAYOUT)/check_spares_case.log; then \
	  echo "BROKEN tests/cases/spares_used_forgotten.txt: $$(grep -h '^FAIL  could not' $(IMMEDIATE_LAYOUT)/check_spares_case.log)"; exit 1; \
	elif [ $$status -ne 0 ]; then \
	  echo "CAUGHT tests/cases/spares_used_forgotten.txt: $$(grep -h '^FAIL' $(IMMEDIATE_LAYOUT)/check_spares_case.log | awk '{print $$2}' | tr '\n' ' ')"; \
	else echo "MISSED tests/cases/spares_used_forgotten.txt: the spare check passed"; exit 1; fi

immediate-checks: immediate-layout
	@passed=0; failed=0; \
	for step in $(IMMEDIATE_STEPS); do \
	  echo "==== immediate $$step"; \
	  if [ $${step#immediate-} != $$step ]; then runner="$(MAKE) --no-print-directory"; else runner="$(IMMEDIATE_MAKE)"; fi; \
	  if $$runner $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "==== immediate $$step failed"; fi; \
	done; \
	echo "immediate-checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ---------------------------------------------------------------- sign-off of the result
immediate-signoff: immediate-layout
	$(IMMEDIATE_SIGNOFF) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/smap_immediate

# What CI runs of the change: the patched bench, its coverage and mutants
immediate-bench: eco-copy
	$(IMMEDIATE_SIGNOFF) --only $(CI_FUNCTION) --out $(BUILD)/signoff/immediate_bench

# The spare group table of the integration notes, after the change
.PHONY: immediate-spare-table
immediate-spare-table:
	$(MAKE) --no-print-directory spare-table SPARE_CHECK=immediate-spares SPARE_TABLE=$(IMMEDIATE_LAYOUT)/spares.txt

.PHONY: immediate-power-table
immediate-power-table:
	$(MAKE) --no-print-directory power-table POWER_RUN=$(BUILD)/signoff/smap_immediate

# ---------------------------------------------------------------- base layers of release 2.1
# The change is made on release 2.1's layout as run r28 built it. The sums of
# its synthesized netlist, placed DEF and final DEF are recorded in
# eco/base_2.1.sha256 (written by make base-sums from such a build), and a
# rebuild must give the same three files before the change is applied. The
# bad case changes one placement in a copy of the final DEF.
BASE_SUMS  := eco/base_2.1.sha256
BASE_FILES := $(SMAP_BUILD)/synth/smap.v $(SMAP_BUILD)/place/smap.def $(SMAP_BUILD)/final/smap.def
BASE_CASE  := $(BUILD)/base_case

# $(call base_compare,files) compares the files' sums, in the record's order,
# and fails on a difference
define base_compare
sha256sum $(1) | cut -d ' ' -f 1 > $(BUILD)/base_sums.txt; \
if [ $$(grep -vc '^#' $(BASE_SUMS)) -eq 3 ] && cmp -s <(grep -v '^#' $(BASE_SUMS) | cut -d ' ' -f 1) $(BUILD)/base_sums.txt; then \
  echo "base-check: PASS, 3 files equal to release 2.1's record"; \
else echo "base-check: FAIL, the base layers differ from release 2.1's record:"; \
  diff <(grep -v '^#' $(BASE_SUMS) | cut -d ' ' -f 1) $(BUILD)/base_sums.txt; exit 1; fi
endef

.PHONY: base-sums base-check base-check-cases
base-sums: $(BASE_FILES)
	@{ echo "# Generated by make base-sums from release 2.1's rebuilt layout; do not edit."; \
	  sha256sum $(BASE_FILES) | sed 's|  $(BUILD)/|  build/|'; } > $(BASE_SUMS)
	@cat $(BASE_SUMS)

base-check: $(BASE_FILES) $(BASE_SUMS)
	@$(call base_compare,$(BASE_FILES))

base-check-cases: $(BASE_FILES) $(BASE_SUMS)
	@rm -rf $(BASE_CASE) && mkdir -p $(BASE_CASE)/smap/final
	@awk '!done && / \+ PLACED \( / { sub(/\+ PLACED \( [0-9]+/, "+ PLACED ( 0"); done = 1 } { print }' \
	  $(SMAP_BUILD)/final/smap.def > $(BASE_CASE)/smap/final/smap.def
	@if cmp -s $(SMAP_BUILD)/final/smap.def $(BASE_CASE)/smap/final/smap.def; then \
	  echo "BROKEN base-check-cases: the copy did not change"; exit 1; fi
	@if ( $(call base_compare,$(SMAP_BUILD)/synth/smap.v $(SMAP_BUILD)/place/smap.def $(BASE_CASE)/smap/final/smap.def) ) > $(BASE_CASE)/check.log 2>&1; then \
	  echo "MISSED base-check-cases: a moved cell passed"; exit 1; \
	else echo "CAUGHT base-check-cases: $$(grep -c '^[<>]' $(BASE_CASE)/check.log) lines differ, one cell moved in the final DEF"; fi

# ---------------------------------------------------------------- the change's nets
# Wire, slew and slack of every net that the edit list makes or joins, setup
# at SS and hold at FF, for the run record (specification, section 14.13).
# The bad case names a net that the layout lacks, which must fail.
.PHONY: immediate-paths immediate-paths-cases
immediate-paths-cases: $(IMMEDIATE_LAYOUT)/smap.def flow/metal_wires.py tests/cases/metal_nets_missing.txt
	@cp tests/cases/metal_nets_missing.txt $(IMMEDIATE_LAYOUT)/nets_case.txt
	@if python3 flow/metal_wires.py $(IMMEDIATE_LAYOUT)/smap.def $(IMMEDIATE_LAYOUT)/nets_case.txt > $(IMMEDIATE_LAYOUT)/nets_case.log 2>&1; then \
	  echo "MISSED tests/cases/metal_nets_missing.txt: the report took a missing net"; exit 1; \
	else echo "CAUGHT tests/cases/metal_nets_missing.txt: $$(tail -1 $(IMMEDIATE_LAYOUT)/nets_case.log)"; fi

immediate-paths: $(IMMEDIATE_LAYOUT)/smap.def flow/metal_paths.tcl flow/metal_wires.py $(IMMEDIATE_EDITS)
	@for corner in SS FF; do \
	  ( CORNER=$$corner OUT=$(IMMEDIATE_LAYOUT)/nets_$$corner.txt EDITS=$(IMMEDIATE_EDITS) SDC=constraints/smap_func.sdc \
	    SPEF=$(IMMEDIATE_LAYOUT)/smap.spef DEF=$(IMMEDIATE_LAYOUT)/smap.def \
	    $(OPENROAD) -no_init -exit flow/metal_paths.tcl > $(IMMEDIATE_LAYOUT)/nets_$$corner.log 2>&1 ) & \
	done; wait; \
	for corner in SS FF; do grep -q "^metal_paths: [0-9]* nets" $(IMMEDIATE_LAYOUT)/nets_$$corner.log \
	  || { grep "^metal_paths" $(IMMEDIATE_LAYOUT)/nets_$$corner.log; exit 1; }; done
	python3 flow/metal_wires.py $(IMMEDIATE_LAYOUT)/smap.def $(IMMEDIATE_LAYOUT)/nets_SS.txt $(IMMEDIATE_LAYOUT)/nets_FF.txt
	@cat $(IMMEDIATE_LAYOUT)/nets_SS.txt

# ---------------------------------------------------------------- equivalence of the change, for CI
.PHONY: immediate-equiv immediate-equiv-cases
immediate-equiv: immediate-layout
	$(IMMEDIATE_MAKE) equiv-eco

immediate-equiv-cases: immediate-layout
	$(IMMEDIATE_MAKE) equiv-eco-cases

# ---------------------------------------------------------------- masks of the change
# Routing and via layers whose wiring differs from the base's final layout
.PHONY: immediate-layers
immediate-layers: $(IMMEDIATE_LAYOUT)/smap.def eco/changed_layers.py
	python3 eco/changed_layers.py $(SMAP_BUILD)/final/smap.def $(IMMEDIATE_LAYOUT)/smap.def | tee $(IMMEDIATE_LAYOUT)/changed_layers.txt

# ---------------------------------------------------------------- picture
# Release 2.2's layout with the groups that the change uses in green
.PHONY: immediate-picture
immediate-picture: $(IMMEDIATE_LAYOUT)/smap.def $(IMMEDIATE_LAYOUT)/smap.gds flow/spare_picture.py $(IMMEDIATE_EDITS)
	DEF=$(IMMEDIATE_LAYOUT)/smap.def GDS=$(IMMEDIATE_LAYOUT)/smap.gds PNG=$(IMMEDIATE_LAYOUT)/smap_change.png USED=$(IMMEDIATE_EDITS) \
	  $(KLAYOUT) -zz -r flow/spare_picture.py > $(IMMEDIATE_LAYOUT)/change_picture.log 2>&1 \
	  || { tail -20 $(IMMEDIATE_LAYOUT)/change_picture.log; exit 1; }
	@tail -1 $(IMMEDIATE_LAYOUT)/change_picture.log

# ---------------------------------------------------------------- four-state check of the copy
# The bad case takes the core reset off the immediate copy in a scratch copy
# of the patched tree; the four-state check must then fail on it.
XCHECK_CASE := tests/cases/xcheck_immediate_copy_unreset.patch

.PHONY: immediate-xcheck-cases
immediate-xcheck-cases: eco-copy $(XCHECK_CASE)
	@copy=$(IMMEDIATE_BUILD)/xcheck_case; rm -rf $$copy && mkdir -p $$copy/build; \
	rsync -a --exclude /build $(ECO_TREE)/ $$copy/; \
	if ! patch -s -d $$copy -p1 < $(XCHECK_CASE); then echo "BROKEN $(XCHECK_CASE): does not apply"; exit 1; \
	elif $(MAKE) --no-print-directory -C $$copy xcheck > $$copy.log 2>&1; then echo "MISSED $(XCHECK_CASE): xcheck passed"; exit 1; \
	elif ! grep -q "cfg_immediate" $$copy.log $$copy/build/sim/xcheck.log 2>/dev/null; then \
	  echo "BROKEN $(XCHECK_CASE): xcheck failed for another reason ($$copy.log)"; exit 1; \
	else echo "CAUGHT $(XCHECK_CASE): $$(grep -h -m 1 'cfg_immediate' $$copy/build/sim/xcheck.log $$copy.log | cut -c 1-160)"; fi

# ---------------------------------------------------------------- slower grade
# Timing and workload power of release 2.2's layout at the slower grade, from
# the project's own sessions. The metal-only stage's whole-block figures
# stand for the routed check, and the sign-off run of the change, where
# there is one, calibrates the power. The bad case is that stage's report
# with one line cut, on which the verdicts must fail.
IMMEDIATE_GRADE_SIGNOFF ?= $(wildcard $(BUILD)/signoff/smap_immediate/report.json)
IMMEDIATE_GRADE = $(MAKE) --no-print-directory GRADE_BUILD=$(IMMEDIATE_BUILD)/smap GRADE_TREE=$(abspath $(ECO_TREE)) \
                  GRADE_ROUTED=$(IMMEDIATE_METAL)/metal.rpt GRADE_SIGNOFF=$(IMMEDIATE_GRADE_SIGNOFF)
GRADE_METAL_CASE := tests/cases/grade_metal_report_cut.rpt

.PHONY: immediate-grade
immediate-grade: immediate-layout $(GRADE_METAL_CASE)
	$(IMMEDIATE_GRADE) grade-timing
	@results=$(IMMEDIATE_BUILD)/smap/grade; expect=$$(sed -n 's/^# expect: //p' $(GRADE_METAL_CASE)); \
	if tclsh flow/grade_timing.tcl verdicts $$results/timing $(GRADE_METAL_CASE) $(ROUTED_PERIOD) $(GRADE_PERIOD) \
	     $(ROUTED_PERIOD) > $$results/metal_case.log 2>&1; then \
	  echo "MISSED $(GRADE_METAL_CASE): the verdicts passed"; exit 1; \
	elif grep -q "^FAIL .*$$expect" $$results/metal_case.log; then \
	  echo "CAUGHT $(GRADE_METAL_CASE): $$(grep -m 1 '^FAIL' $$results/metal_case.log | tr -s ' ')"; \
	else echo "BROKEN $(GRADE_METAL_CASE)"; grep '^FAIL' $$results/metal_case.log; exit 1; fi
	$(IMMEDIATE_GRADE) grade-power

# ---------------------------------------------------------------- excepted paths of the change
# Every functional-mode exception's paths through the change's cells, one
# timer session per exception and four at a time, because the timer can
# lose a query with -through after queries of another shape in the same
# session. The first session gives the count of exceptions. The bad case
# adds a false path through chain 0's mute buffer, which must fail.
EXCEPT_MUTE_OUT     = $(IMMEDIATE_LAYOUT)/excepted_paths
EXCEPT_MUTE_CASE   := tests/cases/excepted_mute_false_path.sdc
EXCEPT_MUTE_SESSION = MODE=func FINAL=$(IMMEDIATE_LAYOUT) EDITS=$(IMMEDIATE_EDITS) \
                      $(STA) -threads 2 -no_init -no_splash -exit flow/excepted_mute_paths.tcl

.PHONY: immediate-excepted-paths
immediate-excepted-paths: $(IMMEDIATE_LAYOUT)/smap.def flow/excepted_mute_paths.tcl $(EXCEPT_MUTE_CASE)
	@rm -rf $(EXCEPT_MUTE_OUT) && mkdir -p $(EXCEPT_MUTE_OUT)/case
	@INDEX=0 OUT=$(EXCEPT_MUTE_OUT)/exception_0.tsv $(EXCEPT_MUTE_SESSION) > $(EXCEPT_MUTE_OUT)/exception_0.log 2>&1 \
	  || { grep "^excepted_mute_paths" $(EXCEPT_MUTE_OUT)/exception_0.log; exit 1; }
	@count=$$(tail -1 $(EXCEPT_MUTE_OUT)/exception_0.tsv | cut -f 3); \
	for index in $$(seq 1 $$((count - 1))) case; do \
	  while [ $$(jobs -pr | wc -l) -ge 4 ]; do wait -n; done; \
	  if [ $$index = case ]; then \
	    INDEX=$$count EXTRA_SDC=$(EXCEPT_MUTE_CASE) OUT=$(EXCEPT_MUTE_OUT)/case/exception_$$count.tsv \
	      $(EXCEPT_MUTE_SESSION) > $(EXCEPT_MUTE_OUT)/case/exception_$$count.log 2>&1 & \
	  else \
	    INDEX=$$index OUT=$(EXCEPT_MUTE_OUT)/exception_$$index.tsv \
	      $(EXCEPT_MUTE_SESSION) > $(EXCEPT_MUTE_OUT)/exception_$$index.log 2>&1 & \
	  fi; \
	done; wait
	@tclsh flow/excepted_mute_paths.tcl verdicts $(EXCEPT_MUTE_OUT) > $(EXCEPT_MUTE_OUT)/verdicts.txt; status=$$?; \
	cat $(EXCEPT_MUTE_OUT)/verdicts.txt; \
	expect=$$(sed -n 's/^# expect: //p' $(EXCEPT_MUTE_CASE)); \
	if tclsh flow/excepted_mute_paths.tcl verdicts $(EXCEPT_MUTE_OUT)/case > $(EXCEPT_MUTE_OUT)/case/verdicts.txt; then \
	  echo "MISSED $(EXCEPT_MUTE_CASE): the verdicts passed"; status=1; \
	elif grep "^FAIL .*$$expect" $(EXCEPT_MUTE_OUT)/case/verdicts.txt > /dev/null; then \
	  echo "CAUGHT $(EXCEPT_MUTE_CASE): $$(grep -m 1 "^FAIL .*$$expect" $(EXCEPT_MUTE_OUT)/case/verdicts.txt)"; \
	else echo "BROKEN $(EXCEPT_MUTE_CASE)"; cat $(EXCEPT_MUTE_OUT)/case/verdicts.txt; status=1; fi; \
	exit $$status
