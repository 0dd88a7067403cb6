# ============================================================================
# flow.mk
# Synthesis, floorplan and placement stages of smap
# ============================================================================
# A stage runs again when the content of its inputs changes. Each stage
# keeps a stamp of its inputs' sha256 sums, which is rewritten only when a
# sum differs, and its outputs depend on that stamp rather than on the
# inputs' dates.

export SMAP_BUILD := $(BUILD)/smap
SMAP_SOURCES  = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SMAP_SDC     := $(wildcard constraints/*.sdc)

.PHONY: synth floorplan place picture check-floorplan check-slvt early stamp-always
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
