# ============================================================================
# bench.mk : build and run the testbench in the simulator
# ============================================================================

BENCH_DIR     := $(BUILD)/bench
BENCH_THREADS ?= 4
BENCH_RTL     := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
BENCH_FILES   := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")
BENCH_RUNS    := $(shell python3 -c "import json; print(' '.join(a.replace(' ', ',') for a in json.load(open('design.json'))['bench']['plusargs']))")
BENCH_PERIOD  ?= 1.111

.PHONY: bench bench-build

bench-build: $(BENCH_DIR)/obj/bench

$(BENCH_DIR)/obj/bench: $(BENCH_RTL) $(BENCH_FILES) $(wildcard models/*.sv)
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	    -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
	    --top-module its_tb -j $(BENCH_THREADS) --Mdir $(BENCH_DIR)/obj -o bench \
	    -CFLAGS -O1 $(BENCH_RTL) $(wildcard models/*.sv) $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 \
	    || { tail -30 $(BENCH_DIR)/build.log; exit 1; }

# One run a plusargs entry, each with the clk period appended last.
bench: bench-build
	@status=0; \
	for run in $(BENCH_RUNS); do \
	    args=$$(echo $$run | tr ',' ' '); \
	    log=$(BENCH_DIR)/run.$$(echo $$run | tr -d '+' ).log; \
	    $(BENCH_DIR)/obj/bench +verilator+seed+1 $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	    last=$$(grep -v -E '^(- |FIGURE |SIGNOFF )' $$log | grep -v '^\s*$$' | tail -1); \
	    if [ "$$last" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|^%(Error|Fatal)' $$log; then \
	        echo "PASS $$run ($$(grep -o 'cpu [0-9.]* s' $$log | tail -1))"; \
	    else \
	        echo "FAIL $$run: $$last"; status=1; \
	    fi; \
	    grep '^FIGURE' $$log || true; \
	done; \
	exit $$status
