# ============================================================================
# flow.mk
# Stages of smap from synthesis to the final layout
# ============================================================================
# A stage runs again when the content of its inputs changes. Each stage
# keeps a stamp of its inputs' sha256 sums, which is rewritten only when a
# sum differs, and its outputs depend on that stamp rather than on the
# inputs' dates.

export SMAP_BUILD := $(BUILD)/smap
SMAP_SOURCES  = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SMAP_SDC     := $(wildcard constraints/*.sdc)

.PHONY: synth floorplan place picture check-floorplan check-slvt check-route check-route-cases early stamp-always
.DELETE_ON_ERROR:

# $(call content_stamp,stamp,settings text,files)
define content_stamp
@mkdir -p $(dir $(1))
@{ echo "$(2)"; sha256sum $(3); } > $(1).new
@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "$(1): inputs changed"; fi
endef

# ---------------------------------------------------------------- synthesis
synth: $(SMAP_BUILD)/synth/smap.v

$(SMAP_BUILD)/synth/inputs.sha256: stamp-always
	$(call content_stamp,$@,$(SYNTH_VERSION),design.json $(SMAP_SOURCES) tools/synth.tcl $(SMAP_SDC))

$(SMAP_BUILD)/synth/smap.v: $(SMAP_BUILD)/synth/inputs.sha256
	$(call run_synthesis,$@,constraints/smap_func.sdc,$(SMAP_SOURCES))

# ---------------------------------------------------------------- floorplan
FLOORPLAN_SCRIPTS := flow/settings.tcl flow/setup.tcl flow/floorplan.tcl flow/pins.tcl flow/pdn.tcl

floorplan: $(SMAP_BUILD)/floorplan/smap.odb

$(SMAP_BUILD)/floorplan/inputs.sha256: $(SMAP_BUILD)/synth/smap.v stamp-always
	$(call content_stamp,$@,$(LAYOUT_VERSION),$(SMAP_BUILD)/synth/smap.v $(FLOORPLAN_SCRIPTS) $(SMAP_SDC))

$(SMAP_BUILD)/floorplan/smap.odb: $(SMAP_BUILD)/floorplan/inputs.sha256
	$(call run_layout,flow/floorplan.tcl,$(SMAP_BUILD)/floorplan/floorplan.log)

# ---------------------------------------------------------------- placement
PLACE_SCRIPTS := flow/settings.tcl flow/setup.tcl flow/place.tcl flow/scan_swap.tcl flow/pins.tcl

place: $(SMAP_BUILD)/place/smap.odb

$(SMAP_BUILD)/place/inputs.sha256: $(SMAP_BUILD)/floorplan/smap.odb stamp-always
	$(call content_stamp,$@,$(LAYOUT_VERSION),$(SMAP_BUILD)/floorplan/smap.def $(PLACE_SCRIPTS) $(SMAP_SDC))

$(SMAP_BUILD)/place/smap.odb: $(SMAP_BUILD)/place/inputs.sha256
	$(call run_layout,flow/place.tcl,$(SMAP_BUILD)/place/place.log)

# ---------------------------------------------------------------- scan chains
SCAN_SCRIPTS := flow/settings.tcl flow/setup.tcl flow/scan_stitch.tcl

scan: $(SMAP_BUILD)/scan/smap.odb

$(SMAP_BUILD)/scan/inputs.sha256: $(SMAP_BUILD)/place/smap.odb stamp-always
	$(call content_stamp,$@,$(LAYOUT_VERSION),$(SMAP_BUILD)/place/smap.def $(SCAN_SCRIPTS))

$(SMAP_BUILD)/scan/smap.odb: $(SMAP_BUILD)/scan/inputs.sha256
	$(call run_layout,flow/scan_stitch.tcl,$(SMAP_BUILD)/scan/scan.log)

# ---------------------------------------------------------------- clock trunk and trees
CTS_SCRIPTS := flow/settings.tcl flow/setup.tcl flow/corners.tcl flow/clock_trunk.tcl

cts: $(SMAP_BUILD)/cts/smap.odb

$(SMAP_BUILD)/cts/inputs.sha256: $(SMAP_BUILD)/scan/smap.odb stamp-always
	$(call content_stamp,$@,$(LAYOUT_VERSION),$(SMAP_BUILD)/scan/smap.def $(CTS_SCRIPTS) $(SMAP_SDC))

$(SMAP_BUILD)/cts/smap.odb: $(SMAP_BUILD)/cts/inputs.sha256
	$(call run_layout,flow/clock_trunk.tcl,$(SMAP_BUILD)/cts/cts.log)

# Both corners run, each in a session of its own, before the result counts.
trunk-report: $(SMAP_BUILD)/cts/smap.odb
	@$(call run_report,flow/trunk_report.tcl,SS,$(SMAP_BUILD)/cts/smap.def,$(SMAP_BUILD)/cts/trunk_report_ss.txt); ss=$$?; \
	$(call run_report,flow/trunk_report.tcl,FF,$(SMAP_BUILD)/cts/smap.def,$(SMAP_BUILD)/cts/trunk_report_ff.txt); ff=$$?; \
	cat $(SMAP_BUILD)/cts/trunk_report_ss.txt $(SMAP_BUILD)/cts/trunk_report_ff.txt > $(SMAP_BUILD)/cts/trunk_report.txt; \
	test $$ss -eq 0 -a $$ff -eq 0

# ---------------------------------------------------------------- routing
ROUTE_SCRIPTS := flow/settings.tcl flow/setup.tcl flow/corners.tcl flow/route.tcl

route: $(SMAP_BUILD)/route/smap.odb

$(SMAP_BUILD)/route/inputs.sha256: $(SMAP_BUILD)/cts/smap.odb stamp-always
	$(call content_stamp,$@,$(LAYOUT_VERSION),$(SMAP_BUILD)/cts/smap.def $(ROUTE_SCRIPTS) $(SMAP_SDC))

$(SMAP_BUILD)/route/smap.odb: $(SMAP_BUILD)/route/inputs.sha256
	$(call run_layout,flow/route.tcl,$(SMAP_BUILD)/route/route.log)

# ---------------------------------------------------------------- ECO
ECO_SCRIPTS := flow/settings.tcl flow/setup.tcl flow/corners.tcl flow/eco.tcl flow/eco_edits.tcl flow/check_route.tcl

.PHONY: eco
eco: $(SMAP_BUILD)/eco/smap.odb

$(SMAP_BUILD)/eco/inputs.sha256: $(SMAP_BUILD)/route/smap.odb stamp-always
	$(call content_stamp,$@,$(LAYOUT_VERSION),$(SMAP_BUILD)/route/smap.def $(ECO_SCRIPTS) $(SMAP_SDC))

$(SMAP_BUILD)/eco/smap.odb: $(SMAP_BUILD)/eco/inputs.sha256
	$(call run_layout,flow/eco.tcl,$(SMAP_BUILD)/eco/eco.log)

# ---------------------------------------------------------------- final views
final: $(SMAP_BUILD)/final/smap.gds final-picture

# The ECO stage writes the final DEF, netlist and parasitics.
$(SMAP_BUILD)/final/smap.def $(SMAP_BUILD)/final/smap.v $(SMAP_BUILD)/final/smap.spef: $(SMAP_BUILD)/eco/smap.odb
	@test -f $@

$(SMAP_BUILD)/final/smap.gds: $(SMAP_BUILD)/final/smap.def flow/gds_merge.py
	$(call run_gds,flow/gds_merge.py,$(SMAP_BUILD)/final/smap.def,$@,$(SMAP_BUILD)/final/gds.log)

# The same figures on the routed layout with its extracted parasitics
final-trunk-report: $(SMAP_BUILD)/final/smap.def $(SMAP_BUILD)/final/smap.spef
	@$(call run_report,flow/trunk_report.tcl,SS,$(SMAP_BUILD)/final/smap.def,$(SMAP_BUILD)/final/trunk_report_ss.txt,$(SMAP_BUILD)/final/smap.spef); ss=$$?; \
	$(call run_report,flow/trunk_report.tcl,FF,$(SMAP_BUILD)/final/smap.def,$(SMAP_BUILD)/final/trunk_report_ff.txt,$(SMAP_BUILD)/final/smap.spef); ff=$$?; \
	cat $(SMAP_BUILD)/final/trunk_report_ss.txt $(SMAP_BUILD)/final/trunk_report_ff.txt > $(SMAP_BUILD)/final/trunk_report.txt; \
	test $$ss -eq 0 -a $$ff -eq 0

final-picture: $(SMAP_BUILD)/final/smap_final.png

$(SMAP_BUILD)/final/smap_final.png: $(SMAP_BUILD)/final/smap.def flow/picture.tcl
	$(call run_picture,flow/picture.tcl,final,$(SMAP_BUILD)/final/picture.log)

# ---------------------------------------------------------------- picture and checks
picture: $(SMAP_BUILD)/place/smap_place.png

$(SMAP_BUILD)/place/smap_place.png: $(SMAP_BUILD)/place/smap.odb flow/picture.tcl
	$(call run_picture,flow/picture.tcl,place,$(SMAP_BUILD)/place/picture.log)

check-floorplan: $(SMAP_BUILD)/place/smap.odb
	@$(call run_check,flow/check_floorplan.tcl,$(SMAP_BUILD)/place/smap.def,$(SMAP_BUILD)/place/check_floorplan.log)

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

check-route: $(SMAP_BUILD)/eco/smap.odb
	tclsh flow/check_route.tcl $(SMAP_BUILD)/eco/timing.rpt signoff/pending

# Every bad report written for the routed check must fail it.
check-route-cases: flow/check_route.tcl
	@failed=0; for report in tests/cases/route_*.rpt; do \
	  if tclsh flow/check_route.tcl $$report signoff/pending > /dev/null; then \
	    echo "FAIL  $$report passes the routed check"; failed=$$((failed + 1)); \
	  else echo "PASS  $$report fails the routed check"; fi; \
	done; test $$failed -eq 0

# ---------------------------------------------------------------- hand-off views
# A LEF abstract, a timing model at each corner, the final netlist,
# parasitics, GDS and both modes' constraints of the routed block.
VIEWS         := $(SMAP_BUILD)/views
VIEW_CORNERS  := ss ff tt
VIEW_FILES    := $(VIEWS)/smap.lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/smap_$(corner).lib) \
                 $(addprefix $(VIEWS)/,smap.v smap.spef smap.gds smap_func.sdc smap_shift.sdc)

.PHONY: views check-views
views: $(VIEW_FILES)

$(VIEWS)/smap.lef: $(SMAP_BUILD)/eco/smap.odb flow/settings.tcl flow/abstract.tcl
	@mkdir -p $(VIEWS)
	$(call run_layout,flow/abstract.tcl,$(VIEWS)/abstract.log)

$(VIEWS)/smap.v $(VIEWS)/smap.spef $(VIEWS)/smap.gds: $(VIEWS)/%: $(SMAP_BUILD)/final/%
	@mkdir -p $(VIEWS)
	ln -f $< $@ 2>/dev/null || cp $< $@

# Each mode's constraints with the files that they source written in place,
# so that the copy stands alone.
$(VIEWS)/smap_%.sdc: constraints/smap_%.sdc constraints/smap_clocks.sdc constraints/smap_ports.sdc
	@mkdir -p $(VIEWS)
	awk '/^source constraints\//{ while ((getline line < $$2) > 0) print line; close($$2); next } { print }' $< > $@

# The models are timed without the input drivers, which would count the
# clock port's driver into every arc.
$(VIEWS)/model/smap_func.sdc: $(VIEWS)/smap_func.sdc
	@mkdir -p $(dir $@)
	sed '/^set_driving_cell/d' $< > $@

$(VIEWS)/smap_%.lib: $(SMAP_BUILD)/eco/smap.odb $(SMAP_BUILD)/final/smap.spef $(VIEWS)/model/smap_func.sdc \
                     flow/settings.tcl flow/setup.tcl flow/corners.tcl flow/timing_model.tcl
	CORNER=$* SDC=$(VIEWS)/model/smap_func.sdc $(call run_layout,flow/timing_model.tcl,$(VIEWS)/timing_model_$*.log)

check-views: $(VIEW_FILES) flow/check_views.tcl
	@CORNERS="$(VIEW_CORNERS)" VIEWS=$(VIEWS) $(call run_check,flow/check_views.tcl,$(SMAP_BUILD)/final/smap.def,$(VIEWS)/check_views.log)
