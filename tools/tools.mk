# ============================================================================
# tools.mk
# Tool commands of the flow and the rules that run them
# ============================================================================

# ---------------------------------------------------------------- commands
# Synthesis and layout run at a pinned thread count, so that a rebuild gives
# the same layout.
SYNTH_TOOL     := gatesyn
LAYOUT_TOOL    := laypnr
OPENROAD       := openroad
STA            := sta
KLAYOUT        := klayout
SYNTH_THREADS  := 8
LAYOUT_THREADS := 8

# Printed into each stage's input stamp, so that a new tool version redoes it
SYNTH_VERSION  = $(shell $(SYNTH_TOOL) --version 2>&1 | head -1)
LAYOUT_VERSION = $(shell $(LAYOUT_TOOL) --version 2>&1 | head -1)

# ---------------------------------------------------------------- rules
# $(call run_synthesis,netlist,constraints,sources)
define run_synthesis
$(SYNTH_TOOL) tools/synth.tcl $(1) $(2) $(SYNTH_THREADS) $(3) > $(dir $(1))synth.log 2>&1 \
  || { tail -20 $(dir $(1))synth.log; exit 1; }
endef

# $(call run_layout,script,log)
define run_layout
$(LAYOUT_TOOL) -threads $(LAYOUT_THREADS) -no_init -exit $(1) > $(2) 2>&1 \
  || { tail -20 $(2); exit 1; }
endef

# $(call run_session,script,log): an OpenROAD session with its log
define run_session
$(OPENROAD) -threads $(LAYOUT_THREADS) -no_init -exit $(1) > $(2) 2>&1 \
  || { tail -20 $(2); exit 1; }
endef

# $(call run_timing,script,log,environment): an OpenSTA session, its verdict lines shown
define run_timing
( $(3) $(STA) -threads $(LAYOUT_THREADS) -no_init -no_splash -exit $(1) > $(2) 2>&1; status=$$?; \
  grep -E '^(PASS|FAIL|INFO|check)' $(2); exit $$status )
endef

# $(call run_layout_timing,script,log,environment): the same in the layout
# tool's timer, which writes the timing models
define run_layout_timing
( $(3) $(LAYOUT_TOOL) -threads $(LAYOUT_THREADS) -no_init -exit $(1) > $(2) 2>&1; status=$$?; \
  grep -E '^(PASS|FAIL|INFO|check)' $(2); exit $$status )
endef

# $(call run_picture,script,stage,log)
define run_picture
QT_QPA_PLATFORM=offscreen STAGE=$(2) $(OPENROAD) -no_init -exit $(1) > $(3) 2>&1 \
  || { tail -20 $(3); exit 1; }
endef

# $(call run_check,script,def,log)
define run_check
DEF=$(2) $(OPENROAD) -no_init -exit $(1) 2>&1 | tee $(3); exit $${PIPESTATUS[0]}
endef

# $(call run_report,script,corner,def,report[,spef]): the session's log beside the report
define run_report
( CORNER=$(2) DEF=$(3) SPEF=$(5) $(OPENROAD) -no_init -exit $(1) > $(basename $(4)).log 2>&1; status=$$?; \
  grep -E '^(PASS|FAIL|INFO|trunk report)' $(basename $(4)).log | tee $(4); exit $$status )
endef

# $(call run_gds,script,def,gds,log)
define run_gds
DEF=$(2) GDS=$(3) $(KLAYOUT) -zz -r $(1) > $(4) 2>&1 || { tail -20 $(4); exit 1; }
endef

include tools/eqcheck.mk
