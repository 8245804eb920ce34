# ============================================================================
# mutants.mk : deliberate RTL faults that the testbench must catch
# ============================================================================

# Each entry is NAME:UNIT:RUN. The fault in tests/mutants/NAME.sed is applied
# to a copy of rtl/UNIT.sv, the bench is built on that copy, and RUN must then
# fail or hang. They run in CI beside sign-off's own mutant check, and keep
# faults that its draw does not hold, some of them caught only by the RTL
# assertions that its mutant runs leave out. An entry with the option ones
# is run a second time with every flop and memory word starting at one, as
# in sign-off's mutant runs, and must fail from both starts. An entry with
# the option noassert runs with the RTL assertions off, as sign-off's runs
# do, so that only the bench's own checks at the ports can catch it.
OWN_MUTANTS := parity_ignored:its_msi_in:errors \
               move_without_pending:its_cmd_exec:sync_move \
               admission_unchecked:its_xlate:misses \
               epoch_ignored:its_tracker:core_reset \
               creadr_stuck:its_cmd_fetch:commands \
               table_read_id:its_axi_mgr:misses \
               search_intid_always:its_tracker:sync_move \
               entry37_intid_always:its_tracker:sync_move:ones \
               dc_way1_unwritten:its:misses:ones:noassert \
               fetch_index_bit14:its_cmd_fetch:registers \
               head_flag_kept:its_xlate:misses \
               walk_end_always:its_table_walk:core_reset:ones:noassert \
               request_dropped_early:its_apb_if:errors:ones:noassert \
               fill_under_quiesce:its_xlate:commands:ones:noassert

# The benches of the mutants are compiled without optimization: a build
# takes a quarter of the time at -O1 (31 against 129 s with 4 threads) and
# a run five times as long (5 against 1 s), far inside the time-out, and CI
# runs them beside sign-off's own mutant check.
MUTANT_DIR     := $(BUILD)/mutants
MUTANT_THREADS ?= 4
MUTANT_TIMEOUT ?= 120

mutant_name = $(word 1,$(subst :, ,$(1)))
mutant_unit = $(word 2,$(subst :, ,$(1)))
mutant_run  = $(word 3,$(subst :, ,$(1)))
mutant_ones = $(filter ones,$(wordlist 4,5,$(subst :, ,$(1))))
mutant_assertions = $(if $(filter noassert,$(wordlist 4,5,$(subst :, ,$(1)))),+verilator+noassert)

.PHONY: own-mutants

define mutant_rule
$(MUTANT_DIR)/$(call mutant_name,$(1)).caught: tests/mutants/$(call mutant_name,$(1)).sed $(BENCH_RTL) $(BENCH_FILES) $(wildcard models/*.sv)
	@mkdir -p $(MUTANT_DIR)/$(call mutant_name,$(1))
	@sed -f tests/mutants/$(call mutant_name,$(1)).sed rtl/$(call mutant_unit,$(1)).sv \
	    > $(MUTANT_DIR)/$(call mutant_name,$(1))/$(call mutant_unit,$(1)).sv
	@if cmp -s rtl/$(call mutant_unit,$(1)).sv $(MUTANT_DIR)/$(call mutant_name,$(1))/$(call mutant_unit,$(1)).sv; then \
	    echo "mutant $(call mutant_name,$(1)): the fault no longer applies to rtl/$(call mutant_unit,$(1)).sv"; exit 1; fi
	@verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	    -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
	    --top-module its_tb -j $(MUTANT_THREADS) --Mdir $(MUTANT_DIR)/$(call mutant_name,$(1))/obj -o bench -CFLAGS -O0 \
	    $(subst rtl/$(call mutant_unit,$(1)).sv,$(MUTANT_DIR)/$(call mutant_name,$(1))/$(call mutant_unit,$(1)).sv,$(BENCH_RTL)) \
	    $(wildcard models/*.sv) $(BENCH_FILES) > $(MUTANT_DIR)/$(call mutant_name,$(1))/build.log 2>&1 \
	    || { echo "mutant $(call mutant_name,$(1)): bench build failed"; exit 1; }
	@for start in zeros $(call mutant_ones,$(1)); do \
	    log=$(MUTANT_DIR)/$(call mutant_name,$(1))/run.$$$$start.log; \
	    reset_value=; \
	    if [ $$$$start = ones ]; then reset_value=+verilator+rand+reset+1; fi; \
	    timeout $(MUTANT_TIMEOUT) $(MUTANT_DIR)/$(call mutant_name,$(1))/obj/bench $$$$reset_value \
	        $(call mutant_assertions,$(1)) +test=$(call mutant_run,$(1)) \
	        +period_ns=$(CLK_PERIOD_NS) > $$$$log 2>&1; \
	    last=$$$$(grep -v -E '^(- |FIGURE )' $$$$log | grep -v '^\s*$$$$' | tail -1); \
	    if [ "$$$$last" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|Error' $$$$log; then \
	        echo "mutant $(call mutant_name,$(1)): SURVIVED run $(call mutant_run,$(1)) from $$$$start"; exit 1; \
	    fi; \
	    echo "mutant $(call mutant_name,$(1)): caught by run $(call mutant_run,$(1)) from $$$$start ($$$$(grep -m1 -E "BENCH FAIL|Error|FAIL" $$$$log | cut -c1-100))"; \
	done; \
	touch $$@
endef

$(foreach mutant,$(OWN_MUTANTS),$(eval $(call mutant_rule,$(mutant))))

own-mutants: $(foreach mutant,$(OWN_MUTANTS),$(MUTANT_DIR)/$(call mutant_name,$(mutant)).caught)
