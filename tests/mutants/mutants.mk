# ============================================================================
# mutants.mk : deliberate RTL faults that the testbench must catch
# ============================================================================

# Each entry is NAME:UNIT:RUN. The fault in tests/mutants/NAME.sed is applied
# to a copy of rtl/UNIT.sv, the bench is built on that copy, and RUN must then
# fail or hang. They stand in, in CI, for sign-off's mutant check, whose build
# takes over half an hour and most of the machine's memory.
OWN_MUTANTS := parity_ignored:its_msi_in:errors \
               move_without_pending:its_cmd_exec:sync_move \
               admission_unchecked:its_xlate:misses \
               epoch_ignored:its_tracker:core_reset \
               creadr_stuck:its_cmd_fetch:commands \
               table_read_id:its_axi_mgr:misses \
               search_intid_always:its_tracker:sync_move \
               dc_way1_unwritten:its:capacity \
               fetch_index_bit14:its_cmd_fetch:registers \
               head_flag_kept:its_xlate:misses

MUTANT_DIR     := $(BUILD)/mutants
MUTANT_THREADS ?= 4
MUTANT_TIMEOUT ?= 120

mutant_name = $(word 1,$(subst :, ,$(1)))
mutant_unit = $(word 2,$(subst :, ,$(1)))
mutant_run  = $(word 3,$(subst :, ,$(1)))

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
	    --top-module its_tb -j $(MUTANT_THREADS) --Mdir $(MUTANT_DIR)/$(call mutant_name,$(1))/obj -o bench -CFLAGS -O1 \
	    $(subst rtl/$(call mutant_unit,$(1)).sv,$(MUTANT_DIR)/$(call mutant_name,$(1))/$(call mutant_unit,$(1)).sv,$(BENCH_RTL)) \
	    $(wildcard models/*.sv) $(BENCH_FILES) > $(MUTANT_DIR)/$(call mutant_name,$(1))/build.log 2>&1 \
	    || { echo "mutant $(call mutant_name,$(1)): bench build failed"; exit 1; }
	@log=$(MUTANT_DIR)/$(call mutant_name,$(1))/run.log; \
	timeout $(MUTANT_TIMEOUT) $(MUTANT_DIR)/$(call mutant_name,$(1))/obj/bench +test=$(call mutant_run,$(1)) \
	    +period_ns=1.111 > $$$$log 2>&1; \
	last=$$$$(grep -v -E '^(- |FIGURE )' $$$$log | grep -v '^\s*$$$$' | tail -1); \
	if [ "$$$$last" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|Error' $$$$log; then \
	    echo "mutant $(call mutant_name,$(1)): SURVIVED run $(call mutant_run,$(1))"; exit 1; \
	fi; \
	echo "mutant $(call mutant_name,$(1)): caught by run $(call mutant_run,$(1)) ($$$$(grep -m1 -E "BENCH FAIL|Error|FAIL" $$$$log | cut -c1-100))"; \
	touch $$@
endef

$(foreach mutant,$(OWN_MUTANTS),$(eval $(call mutant_rule,$(mutant))))

own-mutants: $(foreach mutant,$(OWN_MUTANTS),$(MUTANT_DIR)/$(call mutant_name,$(mutant)).caught)
