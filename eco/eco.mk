# ============================================================================
# eco.mk
# Release 1.3 chain mute: patched copy, metal-only ECO and its checks
# ============================================================================
# The base stays release 1.2: rtl/, tb/, model/, constraints/ and the flow
# build its database in $(SMAP_BUILD). The change stands as patches in
# eco/mute/, which are applied to a copy of the tree, and as the edit list
# flow/metal_edits/mute.txt, which the metal-only ECO stage runs on the
# base's final routed database. The result is laid out as a build folder of
# its own, $(MUTE_BUILD), with the copy's synthesis, the ECO's database and
# final views and its scan chain list, so that the project's own checks run
# on it from the copy, unchanged, with that folder as their build.

ECO_PATCHES  := $(sort $(wildcard eco/mute/*.patch))
ECO_COPY     := $(BUILD)/eco/mute
ECO_TREE     := $(ECO_COPY)/tree
MUTE_BUILD   := $(BUILD)/mute
MUTE_EDITS   := flow/metal_edits/mute.txt
MUTE_METAL    = $(SMAP_BUILD)/metal/mute
MUTE_LAYOUT  := $(MUTE_BUILD)/smap/final
MUTE_SIGNOFF  = signoff run signoff/smap_mute.toml

.PHONY: eco-copy eco-synth mute-eco mute-layout mute-checks mute-signoff mute-bench mute-spares-cases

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
# eco/mute/registers.txt take their spare flop's name, which lets the check
# pair them by name.
ECO_SOURCES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_COPY)/design.json"))["files"]))' 2>/dev/null)

$(MUTE_BUILD)/smap/synth/inputs.sha256: $(ECO_COPY)/design.json stamp-always
	$(call content_stamp,$@,$(SYNTH_VERSION),$(ECO_COPY)/design.json $(ECO_SOURCES) tools/synth.tcl $(SMAP_SDC))

$(MUTE_BUILD)/smap/synth/smap_rtl_names.v: $(MUTE_BUILD)/smap/synth/inputs.sha256
	$(call run_synthesis,$@,constraints/smap_func.sdc,$(ECO_SOURCES))

$(MUTE_BUILD)/smap/synth/smap.v: $(MUTE_BUILD)/smap/synth/smap_rtl_names.v eco/mute/registers.txt eco/register_names.py
	python3 eco/register_names.py $< eco/mute/registers.txt > $@

eco-synth: $(MUTE_BUILD)/smap/synth/smap.v

# ---------------------------------------------------------------- metal-only ECO
# The stage runs on the base's final routed database; CI stops there. The
# release's layout folder takes its results with the merged GDS, and is
# made again when the base's final layout, the edit list or a script that
# the stage reads changes in content.
mute-eco:
	$(MAKE) --no-print-directory metal-eco METAL_EDITS=$(MUTE_EDITS)

MUTE_FILES   := smap.def smap.v smap.spef smap.flags smap.gds
MUTE_SCRIPTS := flow/settings.tcl flow/setup.tcl flow/corners.tcl flow/metal_eco.tcl flow/gds_merge.py

$(MUTE_BUILD)/inputs.sha256: $(SMAP_BUILD)/eco/smap.odb stamp-always
	$(call content_stamp,$@,$(LAYOUT_VERSION),$(SMAP_BUILD)/final/smap.def $(SMAP_BUILD)/final/smap.flags \
	  $(SMAP_BUILD)/final/smap.spef $(SMAP_BUILD)/scan/chains.txt $(MUTE_EDITS) $(MUTE_SCRIPTS))

$(MUTE_LAYOUT)/smap.def: $(MUTE_BUILD)/inputs.sha256
	$(MAKE) --no-print-directory metal-gds METAL_EDITS=$(MUTE_EDITS)
	@mkdir -p $(MUTE_LAYOUT) $(MUTE_BUILD)/smap/eco $(MUTE_BUILD)/smap/scan
	@for file in $(MUTE_FILES); do ln -f $(MUTE_METAL)/$$file $(MUTE_LAYOUT)/$$file; done
	@ln -f $(MUTE_METAL)/smap.odb $(MUTE_BUILD)/smap/eco/smap.odb
	@ln -f $(MUTE_METAL)/chains.txt $(MUTE_BUILD)/smap/scan/chains.txt

mute-layout: $(MUTE_LAYOUT)/smap.def eco-synth
	@echo "mute-layout: release 1.3 layout in $(MUTE_LAYOUT)"

# ---------------------------------------------------------------- checks on the result
# Each runs in the copy with the release's layout folder as its build. The
# base's stage databases are named old, so that nothing is rebuilt there.
MUTE_MAKE = $(MAKE) --no-print-directory -C $(ECO_TREE) BUILD=$(abspath $(MUTE_BUILD)) FINAL_GIVEN=1 \
            EQUIV_VIA=$(abspath $(MUTE_BUILD))/smap/synth/smap_rtl_names.v EQUIV_REGISTERS=eco/mute/registers.txt
MUTE_STEPS := xcheck regions gates final-trunk-report mute-spares scan-sim equiv-eco equiv-eco-cases reset-bypass views check-views final-picture \
              worst-paths leakage

mute-spares: $(MUTE_LAYOUT)/smap.def flow/check_spares.tcl
	@USED=$(MUTE_EDITS) START=$(SMAP_BUILD)/final/smap.def $(call run_check,flow/check_spares.tcl,$(MUTE_LAYOUT)/smap.def,$(MUTE_LAYOUT)/check_spares.log)

# The spare check of the result must fail when cells that the change uses
# are left out of the list of cells in use.
mute-spares-cases: $(MUTE_LAYOUT)/smap.def flow/check_spares.tcl tests/cases/spares_used_forgotten.txt
	@USED=$(MUTE_EDITS) START=$(SMAP_BUILD)/final/smap.def FORGET="$$(grep -v '^#' tests/cases/spares_used_forgotten.txt | tr '\n' ' ')" \
	  DEF=$(MUTE_LAYOUT)/smap.def $(OPENROAD) -no_init -exit flow/check_spares.tcl > $(MUTE_LAYOUT)/check_spares_case.log 2>&1; status=$$?; \
	if grep -q "^FAIL  could not check" $(MUTE_LAYOUT)/check_spares_case.log; then \
	  echo "BROKEN tests/cases/spares_used_forgotten.txt: $$(grep -h '^FAIL  could not' $(MUTE_LAYOUT)/check_spares_case.log)"; exit 1; \
	elif [ $$status -ne 0 ]; then \
	  echo "CAUGHT tests/cases/spares_used_forgotten.txt: $$(grep -h '^FAIL' $(MUTE_LAYOUT)/check_spares_case.log | awk '{print $$2}' | tr '\n' ' ')"; \
	else echo "MISSED tests/cases/spares_used_forgotten.txt: the spare check passed"; exit 1; fi

mute-checks: mute-layout
	@passed=0; failed=0; \
	for step in $(MUTE_STEPS); do \
	  echo "==== mute $$step"; \
	  if [ $$step = mute-spares ]; then $(MAKE) --no-print-directory mute-spares && passed=$$((passed + 1)) || failed=$$((failed + 1)); \
	  elif $(MUTE_MAKE) $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "==== mute $$step failed"; fi; \
	done; \
	echo "mute-checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ---------------------------------------------------------------- sign-off of the result
mute-signoff: mute-layout
	$(MUTE_SIGNOFF) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/smap_mute

# What CI runs of the change: the stage and the patched bench
mute-bench: eco-copy
	$(MUTE_SIGNOFF) --only lock,design,bench --out $(BUILD)/signoff/mute_bench
