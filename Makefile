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

# ============================================================================
# Continuous integration
# ============================================================================
SIGNOFF       ?= signoff
SIGNOFF_JOBS  ?= 8
SIGNOFF_OUT   := $(BUILD)/signoff

.PHONY: ci signoff-function

# RTL, testbench and the locked limits
signoff-function:
	$(SIGNOFF) run signoff/its.toml -j $(SIGNOFF_JOBS) --only lock,design,bench \
	    --out $(SIGNOFF_OUT)/function

ci: signoff-function place eqcheck check-floorplan early
