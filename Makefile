# ============================================================================
# Makefile : build, test and sign-off of the ITS command processor
# ============================================================================

SHELL  := /bin/bash
BUILD  ?= build
export BUILD

.PHONY: all
all: place

# The testbench runs at the functional clk period of the design description.
CLK_PERIOD_NS := $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
BENCH_PERIOD  := $(CLK_PERIOD_NS)
export CLK_PERIOD_NS

-include tools/tools.mk
-include flow/flow.mk
-include flow/metal_eco.mk
-include model/model.mk
-include tb/bench.mk
-include tests/mutants/mutants.mk

# ============================================================================
# Continuous integration
# ============================================================================
SIGNOFF       ?= signoff
SIGNOFF_JOBS  ?= 8
SIGNOFF_OUT   := $(BUILD)/signoff

.PHONY: ci ci-function ci-layout signoff-function own-mutants-parallel

# RTL, testbench, coverage, mutants and the locked limits. The mutant check
# compiles the mutated design as one large function, about 35 minutes and
# 27 GB on one core, so the layout part of CI runs beside it.
signoff-function:
	$(SIGNOFF) run signoff/its.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants \
	    --out $(SIGNOFF_OUT)/function

# The project's own mutants add faults that only the RTL assertions catch.
own-mutants-parallel:
	$(MAKE) -j3 own-mutants

ci-function: signoff-function

ci-layout:
	$(MAKE) own-mutants-parallel
	$(MAKE) -j1 place equivalence check-floorplan check-spares early

ci:
	$(MAKE) -j2 ci-function ci-layout
