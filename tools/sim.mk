# ============================================================================
# sim.mk : reset and scan simulations in Poppy
# ============================================================================

SIM_DIR     := $(BUILD)/sim
SIM_THREADS := 4
SIM_SEED    ?= 1
DESIGN_JSON ?= design.json
SIM_RTL     := $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))")
SIM_MACROS  := $(wildcard models/fakeram*.sv)
SIM_RUN      = $(POPPY) sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
               --seed $(SIM_SEED) --timescale 1ns/1ps

# ---- cell models of the kit --------------------------------------------------
# The kit's Verilog models cover RVT cells only, and the netlists use LVT
# and SLVT cells of the same function. Each threshold gets a run-time copy of
# the models in the build folder, with its own module names. dff.v repeats
# three flip-flops of the sequential file and is left out.
SIM_KIT_MODELS := $(filter-out %/dff.v,$(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/*.v))
SIM_CELLS      := $(SIM_DIR)/cells/asap7_L.v $(SIM_DIR)/cells/asap7_SL.v

$(SIM_DIR)/cells/asap7_%.v: $(SIM_KIT_MODELS)
	@test -n "$(SIM_KIT_MODELS)" || { echo "no cell models of the kit under $(FLOW_HOME)"; exit 1; }
	mkdir -p $(dir $@)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $(SIM_KIT_MODELS) > $@

# ---- one run -----------------------------------------------------------------
# $(1) run name, $(2) testbench top, $(3) result word, $(4) files and options.
# A run passes on exit 0 with its PASS line. Netlists run from X with
# zero-delay cells, so their specify blocks are left out.
sim_check = { start=$$(date +%s); \
    $(SIM_RUN) --top $(2) $(4) > $(SIM_DIR)/$(1).log 2>&1; code=$$?; \
    grep -v 'warning:' $(SIM_DIR)/$(1).log | sed 's/^/$(1): /'; \
    echo "$(1): $$(( $$(date +%s) - start )) s, exit $$code, log $(SIM_DIR)/$(1).log"; \
    [ $$code -eq 0 ] && grep -q '^$(3) PASS' $(SIM_DIR)/$(1).log; }

# A fault run must end in the check's own FAIL line, not in a crash.
sim_fault = if $(call sim_check,$(1),$(2),$(3),$(4)); then \
        echo "$(1): the check passed $(5)"; exit 1; \
    elif grep -q '$(3) FAIL' $(SIM_DIR)/$(1).log; then \
        echo "$(1): the check refused $(5), as it must"; \
    else \
        echo "$(1): the run ended without the check's result"; exit 1; \
    fi

.PHONY: reset-x reset-x-routed reset-x-fault scan-shift scan-shift-fault scan-shift-routed

# Runs on a layout's own netlists carry the outline's name.
SIM_LAYOUT = $(if $(filter-out its,$(LAYOUT)),_$(LAYOUT))

# ---- four-state reset simulation ---------------------------------------------
RESET_X_TB         := tests/reset_x/its_reset_x_tb.sv
RESET_X_FAULT      := tests/cases/reset_x_unreset_valid.sed
RESET_X_FAULT_FILE := rtl/its_redist_port.sv
RESET_X_FAULT_COPY := $(SIM_DIR)/fault/$(notdir $(RESET_X_FAULT_FILE))

reset-x: synth $(SIM_CELLS)
	@status=0; \
	$(call sim_check,reset_x_rtl,its_reset_x_tb,RESET X,$(SIM_RTL) $(wildcard models/*.sv) $(RESET_X_TB)) || status=1; \
	$(call sim_check,reset_x_synth,its_reset_x_tb,RESET X,-nospecify $(SYNTH_NETLIST) $(SIM_CELLS) $(SIM_MACROS) $(RESET_X_TB)) || status=1; \
	exit $$status

# The routed netlist of an outline, once its chains and trees are in.
reset-x-routed: final $(SIM_CELLS)
	@$(call sim_check,reset_x_routed$(SIM_LAYOUT),its_reset_x_tb,RESET X,-nospecify $(FINAL_NETLIST) $(SIM_CELLS) $(SIM_MACROS) $(RESET_X_TB))

reset-x-fault:
	mkdir -p $(dir $(RESET_X_FAULT_COPY))
	sed -f $(RESET_X_FAULT) $(RESET_X_FAULT_FILE) > $(RESET_X_FAULT_COPY)
	! cmp -s $(RESET_X_FAULT_FILE) $(RESET_X_FAULT_COPY)
	@$(call sim_fault,reset_x_fault,its_reset_x_tb,RESET X,$(patsubst $(RESET_X_FAULT_FILE),$(RESET_X_FAULT_COPY),$(SIM_RTL)) $(wildcard models/*.sv) $(RESET_X_TB),an RTL copy whose message valid flag has no reset)

# ---- scan shift simulation ---------------------------------------------------
# The chains' order, lengths and clocks come from the stitching report.
SCAN_TB         := tests/scan_shift/its_scan_tb.sv
SCAN_FAULT      := tests/cases/scan_shift_tied_stage.sed
SCAN_NETLIST    ?= $(PLACE_DIR)/its.v
SCAN_CHAINS     ?= $(PNR_DIR)/reports/scan_chains.txt
SCAN_FAULT_COPY := $(SIM_DIR)/fault/its_scan.v

scan-shift: place $(SIM_CELLS)
	@$(call sim_check,scan_shift$(SIM_LAYOUT),its_scan_tb,SCAN SHIFT,-nospecify $(SCAN_NETLIST) $(SIM_CELLS) $(SIM_MACROS) $(SCAN_TB) +chains=$(SCAN_CHAINS))

scan-shift-routed: final $(SIM_CELLS)
	@$(call sim_check,scan_shift_routed$(SIM_LAYOUT),its_scan_tb,SCAN SHIFT,-nospecify $(FINAL_NETLIST) $(SIM_CELLS) $(SIM_MACROS) $(SCAN_TB) +chains=$(SCAN_CHAINS))

scan-shift-fault: place $(SIM_CELLS)
	mkdir -p $(dir $(SCAN_FAULT_COPY))
	sed -f $(SCAN_FAULT) $(SCAN_NETLIST) > $(SCAN_FAULT_COPY)
	! cmp -s $(SCAN_NETLIST) $(SCAN_FAULT_COPY)
	@$(call sim_fault,scan_shift_fault,its_scan_tb,SCAN SHIFT,-nospecify $(SCAN_FAULT_COPY) $(SIM_CELLS) $(SIM_MACROS) $(SCAN_TB) +chains=$(SCAN_CHAINS),a netlist with one scan stage tied low)
