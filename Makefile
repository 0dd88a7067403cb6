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
	@echo "make early       early sign-off on the placed DEF"
	@echo "make check-floorplan   floorplan and scan targets"
	@echo "make model       protocol model checks"
	@echo "make ci          what CI runs"

include tools/tools.mk
include flow/flow.mk
include formal/model.mk
include tools/sim.mk

# ---------------------------------------------------------------- sign-off checks
SIGNOFF      := signoff run signoff/smap.toml
CI_FUNCTION  ?= lock,design,bench,mutants

.PHONY: bench ci
bench:
	$(SIGNOFF) --only $(CI_FUNCTION) --out $(BUILD)/signoff/function

# Each step runs even when an earlier one fails, and the last line counts them.
CI_STEPS := bench xcheck synth floorplan place early check-floorplan check-slvt

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "==== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "==== $$step failed"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
