# ============================================================================
# Makefile
# Build, check and sign-off entry points of delphos-smap
# ============================================================================

SHELL       := /bin/bash
BUILD       := build
THREADS     ?= 8

.PHONY: all help
all: place

help:
	@echo "make sim         quick testbench runs in the simulator"
	@echo "make bench       sign-off lock, design and bench checks"
	@echo "make synth       synthesis"
	@echo "make floorplan   floorplan, macros, pins and power grid"
	@echo "make place       placement with scan flops"
	@echo "make scan cts route final   scan chains, clock trunk and trees, routing, GDS"
	@echo "make trunk-report final-trunk-report   trunk figures at SS and FF"
	@echo "make scan-sim    scan shift simulation through every chain"
	@echo "make equiv       equivalence of the final netlist with the RTL"
	@echo "make views check-views   hand-off views (LEF, Liberty, netlist, SPEF, GDS, SDC, trunk reports) and their check"
	@echo "make check-sdc MODE=func, make check-model CORNER=ss   one mode or corner of the view check"
	@echo "make early       early sign-off on the placed DEF"
	@echo "make check-floorplan   floorplan and scan targets"
	@echo "make model       protocol model checks"
	@echo "make ci          what CI runs"
	@echo "make signoff     the whole sign-off and the project's own checks"

include tools/tools.mk
include flow/flow.mk
include formal/model.mk
include tools/sim.mk

# ---------------------------------------------------------------- sign-off checks
SIGNOFF      := signoff run signoff/smap.toml
CI_FUNCTION  ?= lock,design,bench,coverage,mutants

.PHONY: bench ci signoff
bench:
	$(SIGNOFF) --only $(CI_FUNCTION) --out $(BUILD)/signoff/function

# Each step runs even when an earlier one fails, and the last line counts them.
CI_STEPS := bench xcheck synth floorplan place early check-floorplan check-slvt \
            scan cts route check-route final trunk-report final-trunk-report scan-sim equiv \
            views check-views

# The whole sign-off and every check that it does not make, on a full rebuild.
SIGNOFF_STEPS := xcheck final check-route check-floorplan check-slvt trunk-report final-trunk-report \
                 scan-sim equiv views check-views full-signoff

full-signoff: final
	signoff run signoff/smap.toml --out $(BUILD)/signoff/smap

signoff:
	@passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "==== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "==== $$step failed"; fi; \
	done; \
	echo "signoff: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "==== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "==== $$step failed"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
