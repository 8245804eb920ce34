# ============================================================================
# Makefile : build, test and sign-off of the ITS command processor
# ============================================================================

SHELL  := /bin/bash
BUILD  ?= build
export BUILD

.PHONY: all
all: place

-include tools/tools.mk
-include flow/flow.mk
-include model/model.mk
-include tb/bench.mk
-include tests/mutants/mutants.mk

# ============================================================================
# Continuous integration
# ============================================================================
SIGNOFF       ?= signoff
SIGNOFF_JOBS  ?= 8
SIGNOFF_OUT   := $(BUILD)/signoff

.PHONY: ci signoff-function own-mutants-parallel

# RTL, testbench, coverage and the locked limits
signoff-function:
	$(SIGNOFF) run signoff/its.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage \
	    --out $(SIGNOFF_OUT)/function

# The project's own mutants stand in for sign-off's mutant check (pending).
own-mutants-parallel:
	$(MAKE) -j3 own-mutants

ci: signoff-function own-mutants-parallel place eqcheck check-floorplan early
