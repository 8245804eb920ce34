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

# Each half reports its own time, since they run side by side.
timed = start=$$(date +%s); status=0; $(1) || status=1; \
        echo "$(2): $$(( $$(date +%s) - start )) s, exit $$status"; exit $$status

ci-function:
	@$(call timed,$(MAKE) signoff-function,ci-function)

# ---- the 900 MHz grade -----------------------------------------------------------
# Its lock and design description; the bench at its period runs in make
# signoff. The two descriptions must differ only in the clk period, and the
# check must refuse a description that has lost a bench run and the 1.1 GHz
# description given as the 900 MHz one.
GRADE_CHECK     := python3 flow/check_grades.py design.json signoff/its.limits.toml
GRADE_CHECK_DIR := $(BUILD)/check_grades

.PHONY: check-grades
check-grades:
	$(GRADE_CHECK) design_900.json signoff/its_900.limits.toml
	mkdir -p $(GRADE_CHECK_DIR)
	python3 -c 'import json, sys; d = json.load(open("design_900.json")); d["bench"]["plusargs"].pop(); \
	    json.dump(d, open(sys.argv[1], "w"), indent=2)' $(GRADE_CHECK_DIR)/short_bench.json
	@for bad in $(GRADE_CHECK_DIR)/short_bench.json design.json; do \
	    if $(GRADE_CHECK) $$bad signoff/its_900.limits.toml > $(GRADE_CHECK_DIR)/bad.log; then \
	        echo "check_grades passed $$bad as the 900 MHz description"; exit 1; \
	    else \
	        grep MISS $(GRADE_CHECK_DIR)/bad.log; echo "check_grades refused $$bad as the 900 MHz description, as it must"; \
	    fi; \
	done
	$(SIGNOFF) run signoff/its_900.toml --only lock,design --out $(SIGNOFF_OUT)/design_900

# ---- the tall outline ----------------------------------------------------------
# Its lock and design description, and its floorplan and pins with the
# floorplan check and sign-off's early checks. Its placement and proof run
# in make signoff.
.PHONY: ci-tall
ci-tall:
	$(SIGNOFF) run signoff/its_tall.toml --only lock,design --out $(SIGNOFF_OUT)/design_tall
	$(MAKE) -j1 LAYOUT=its_tall check-floorplan-early early-floorplan

ci-layout:
	@$(call timed,$(MAKE) ci-layout-steps,ci-layout)

.PHONY: ci-layout-steps
ci-layout-steps:
	$(MAKE) own-mutants-parallel
	$(MAKE) -j1 kit-check-fault check-grades place equivalence check-floorplan check-spares early
	$(MAKE) ci-tall

ci:
	$(MAKE) -j2 ci-function ci-layout
