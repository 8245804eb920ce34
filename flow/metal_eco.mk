# ============================================================================
# metal_eco.mk : metal-only functional ECO on the routed release
# ============================================================================
# A fix's RTL and testbench changes are patches in eco/, applied to a copy of
# the sources. The patched RTL is synthesized with the release's script for
# the equivalence proofs; the layout change itself is made with spare cells
# on the routed database of the release, which stays as it is. The fix's
# gates are listed in eco/*.eco, its own settings (join points, the spares
# of the bad inputs) in eco/settings.mk, and its sign-off configuration is
# signoff/its_$(ECO_NAME).toml. With no fix in eco/ the targets stop.

# ---- fix -----------------------------------------------------------------------
ECO_NAME     ?= eco1
ECO_DIR      := $(BUILD)/$(ECO_NAME)
ECO_SOURCE   := $(ECO_DIR)/src
ECO_DESIGN   := $(ECO_DIR)/design.json
ECO_PATCHES  := $(sort $(wildcard eco/*.patch))
ECO_CHANGES  := $(firstword $(wildcard eco/*.eco))
ECO_CONFIG   := signoff/its_$(ECO_NAME).toml
ECO_COPIED   := design.json $(wildcard rtl/*.sv tb/*.sv models/*.sv)
ECO_PNR      := $(ECO_DIR)/pnr
ECO_FINAL    := $(ECO_DIR)/final
RELEASE_DB      := $(call stage_db,final)
RELEASE_NETLIST ?= $(BUILD)/its/final/$(TOP).v

export ECO_CHANGES

-include eco/settings.mk

.PHONY: eco-defined
eco-defined:
	@test -n "$(ECO_CHANGES)" || { echo "no metal-only fix in eco/ (no .eco file)"; exit 1; }
	@test -f $(ECO_CONFIG) || { echo "no sign-off configuration $(ECO_CONFIG) for the fix"; exit 1; }

# The stages below run only in the release's build; the views and checks
# of the ECO run in a second make with the ECO's build folder, in which
# they would name the ECO's own database as their start.
ifneq ($(ITS_BUILD),$(ECO_DIR))

$(ECO_PNR):
	mkdir -p $@ $@/reports

# ---- patched copy of the sources -------------------------------------------------
# The copy's own design.json keeps the relative paths for its bench; the
# one beside it names the copy from the project's root for sign-off and the
# flow.
$(ECO_DIR)/source.sum: $(ECO_PATCHES) $(ECO_COPIED) FORCE | eco-defined
	@mkdir -p $(ECO_DIR)
	@sha256sum $(ECO_PATCHES) $(ECO_COPIED) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_DESIGN): $(ECO_DIR)/source.sum
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp --parents $(ECO_COPIED) $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do \
	    patch -d $(ECO_SOURCE) -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); p = sys.argv[2] + "/"; \
	    d["files"] = [p + f for f in d["files"]]; d["bench"]["files"] = [p + f for f in d["bench"]["files"]]; \
	    d["model"] = p + d["model"]; json.dump(d, open(sys.argv[3], "w"), indent=2)' \
	    $(ECO_SOURCE)/design.json $(ECO_SOURCE) $@

.PHONY: eco-source eco-synth eco-wire eco-route eco-final eco
eco-source: $(ECO_DESIGN)

# ---- second make in the ECO's build folder ------------------------------------------
# It takes the ECO's database as the final stage, and the release's scan
# chains and floorplan figures, which the ECO leaves as they are.
ECO_MAKE = env -u RTL_FILES $(MAKE) ITS_BUILD=$(ECO_DIR) DESIGN_JSON=$(ECO_DESIGN) SIM_DIR=$(ECO_DIR)/sim \
           SCAN_CHAINS=$(PNR_DIR)/reports/scan_chains.txt CHECK_FIGURES=$(PNR_DIR)/reports/floorplan.txt \
           -o $(ECO_PNR)/final.odb

# ---- synthesis of the patched RTL ------------------------------------------------

eco-synth: $(ECO_DESIGN)
	$(ECO_MAKE) synth

# ---- spares wired into the routed database -----------------------------------------
ECO_WIRE_DB := $(ECO_PNR)/wire.odb
ECO_NETS    := $(ECO_PNR)/reports/eco_nets.txt
ECO_USED    := $(ECO_PNR)/reports/spares_used.txt

$(ECO_PNR)/wire.sum: $(RELEASE_DB) $(ECO_CHANGES) FORCE | $(ECO_PNR)
	@{ sha256sum $(FLOW_DIR)/metal_eco_wire.tcl $(COMMON_TCL) $(RELEASE_DB) $(ECO_CHANGES); \
	   echo '$(foreach name,$(KIT_SETTINGS),$(name)=$($(name)))'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_WIRE_DB): $(ECO_PNR)/wire.sum
	STAGE_INPUT=$(RELEASE_DB) STAGE_OUTPUT=$@ ECO_NETS=$(ECO_NETS) ECO_SPARES_USED=$(ECO_USED) \
	    $(PNR_CMD) -log $(ECO_PNR)/wire.log $(FLOW_DIR)/metal_eco_wire.tcl

eco-wire: $(ECO_WIRE_DB)

# ---- routes of the touched nets ------------------------------------------------------------
# The ECO's wires stay on M2 to M4, as the reach of the spares assumes, and
# so clear of the clock trunks on M5 to M7.
export ECO_LAYERS := M2-M4

ECO_ROUTE_DB := $(ECO_PNR)/route.odb

$(ECO_PNR)/route.sum: $(ECO_WIRE_DB) FORCE | $(ECO_PNR)
	@{ sha256sum $(FLOW_DIR)/metal_eco_route.tcl $(COMMON_TCL) $(ECO_WIRE_DB) $(ECO_NETS); \
	   echo '$(foreach name,$(KIT_SETTINGS) ECO_LAYERS ROUTE_THREADS,$(name)=$($(name)))'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_ROUTE_DB): $(ECO_PNR)/route.sum
	STAGE_INPUT=$(ECO_WIRE_DB) STAGE_OUTPUT=$@ ECO_NETS=$(ECO_NETS) PNR_DIR=$(ECO_PNR) \
	    $(PNR_CMD) -log $(ECO_PNR)/route.log $(FLOW_DIR)/metal_eco_route.tcl

eco-route: $(ECO_ROUTE_DB)

# ---- checks, database, DEF and netlist ------------------------------------------------------
ECO_FINAL_DB      := $(ECO_PNR)/final.odb
ECO_FINAL_DEF     := $(ECO_FINAL)/$(TOP).def
ECO_FINAL_NETLIST := $(ECO_FINAL)/$(TOP).v

$(ECO_PNR)/final.sum: $(ECO_ROUTE_DB) FORCE | $(ECO_PNR)
	@{ sha256sum $(FLOW_DIR)/metal_eco_final.tcl $(COMMON_TCL) $(FLOW_DIR)/reports.tcl $(ECO_ROUTE_DB) $(ECO_NETS); \
	   echo '$(foreach name,$(KIT_SETTINGS) FILL_CELLS TAP_CELL,$(name)=$($(name)))'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_FINAL_DB): $(ECO_PNR)/final.sum
	STAGE_INPUT=$(ECO_ROUTE_DB) STAGE_OUTPUT=$@ ECO_NETS=$(ECO_NETS) PNR_DIR=$(ECO_PNR) FINAL_DIR=$(ECO_FINAL) \
	    $(PNR_CMD) -log $(ECO_PNR)/final.log $(FLOW_DIR)/metal_eco_final.tcl

$(ECO_FINAL_DEF) $(ECO_FINAL_NETLIST): $(ECO_FINAL_DB)
	@test -f $@

eco-final: $(ECO_FINAL_DB)

# ---- join points of the fix ----------------------------------------------------------------
# The nets of the release's routed netlist where the fix's new condition can
# join the existing logic by an OR. The fix's settings give the state that
# the vectors hold (ECO_JOIN_CASE, register=value) and the condition
# (ECO_JOIN_CONDITION).
.PHONY: eco-join-points
eco-join-points: eco-synth
	@test -n "$(ECO_JOIN_CASE)" -a -n "$(ECO_JOIN_CONDITION)" || \
	    { echo "the fix's settings give no ECO_JOIN_CASE and ECO_JOIN_CONDITION"; exit 1; }
	python3 $(FLOW_DIR)/eco_join_points.py $(RELEASE_NETLIST) $(ECO_DIR)/synth/$(TOP).v $(SLOW_LIBS) \
	    --case $(ECO_JOIN_CASE) --condition $(ECO_JOIN_CONDITION) | tee $(ECO_PNR)/reports/join_points.txt

# ---- paths through the spares ------------------------------------------------------------
ECO_PATHS_REPORT := $(ECO_PNR)/reports/eco_paths.txt

.PHONY: eco-paths
eco-paths: $(ECO_FINAL_DB)
	STAGE_INPUT=$(ECO_FINAL_DB) ECO_SPARES_USED=$(ECO_USED) ECO_PATHS_REPORT=$(ECO_PATHS_REPORT) \
	    $(PNR_CMD) -log $(ECO_PNR)/paths.log $(FLOW_DIR)/metal_eco_paths.tcl

# ---- picture of the ECO's wires ---------------------------------------------------------------
ECO_PICTURE ?= doc/figures/its_$(ECO_NAME).png

.PHONY: picture-eco
picture-eco: $(ECO_FINAL_DEF)
	mkdir -p $(dir $(ECO_PICTURE))
	PICTURE_DEF=$(ECO_FINAL_DEF) PICTURE_FILE=$(ECO_PICTURE) ECO_NETS=$(ECO_NETS) $(PICTURE_CMD) $(FLOW_DIR)/picture_eco.tcl

# ---- spare clusters after the fix ----------------------------------------------------------
# The check runs on the fix's routed database with the spares that the fix
# lists, then on three inputs that it must refuse, each for its own miss: a
# copy with one more spare's output joined to a functional net, a copy with
# a whole cluster removed, and a list that also names a spare the database
# leaves unused. The database is not a prerequisite, because its rule would
# reach back through the release's stages; eco-final builds it.
ECO_SPARE_DB      ?= $(ECO_PNR)/final.odb
ECO_SPARE_DIR     ?= $(ECO_PNR)/spares
ECO_SPARE_BAD_DIR := $(ECO_SPARE_DIR)/eco_bad
ECO_SPARE_UNUSED  ?= spare_00_NOR2x1_3
CHECK_SPARES_ECO = CHECK_DB=$(1) ECO_CHANGES=$(2) SPARE_REPORT=$(3) $(PNR_CMD) $(FLOW_DIR)/check_spares_eco.tcl

# $(1) bad input, $(2) database, $(3) list of used spares, $(4) the miss it must give
define eco_spare_refusal
	@if $(call CHECK_SPARES_ECO,$(2),$(3),$(ECO_SPARE_BAD_DIR)/$(1).txt) > $(ECO_SPARE_BAD_DIR)/$(1).log 2>&1; then \
	    echo "check_spares_eco passed the bad input $(1)"; exit 1; \
	elif ! grep -q '^MISS: .*$(4)' $(ECO_SPARE_BAD_DIR)/$(1).txt; then \
	    tail -5 $(ECO_SPARE_BAD_DIR)/$(1).log; \
	    echo "check_spares_eco refused the bad input $(1), but without the miss '$(4)'"; exit 1; \
	else \
	    grep -m 3 '^MISS: .*$(4)' $(ECO_SPARE_BAD_DIR)/$(1).txt; \
	    echo "check_spares_eco refused the bad input $(1), as it must"; \
	fi
endef

.PHONY: eco-check-spares
eco-check-spares: eco-defined
	@test -f $(ECO_SPARE_DB) || { echo "MISS: no routed database of the fix at $(ECO_SPARE_DB)"; exit 1; }
	mkdir -p $(ECO_SPARE_BAD_DIR)
	$(call CHECK_SPARES_ECO,$(ECO_SPARE_DB),$(ECO_CHANGES),$(ECO_SPARE_DIR)/eco_routed.txt)
	STAGE_INPUT=$(ECO_SPARE_DB) SPARE_BAD_DIR=$(ECO_SPARE_BAD_DIR) $(PNR_CMD) $(FLOW_DIR)/spare_bad.tcl \
	    > $(ECO_SPARE_BAD_DIR)/bad.log 2>&1 || { tail -5 $(ECO_SPARE_BAD_DIR)/bad.log; exit 1; }
	{ cat $(ECO_CHANGES); echo "gate $(ECO_SPARE_UNUSED)"; } > $(ECO_SPARE_BAD_DIR)/unused_listed.eco
	$(call eco_spare_refusal,output_joined,$(ECO_SPARE_BAD_DIR)/output_joined.odb,$(ECO_CHANGES),is not listed as used)
	$(call eco_spare_refusal,cluster_missing,$(ECO_SPARE_BAD_DIR)/cluster_missing.odb,$(ECO_CHANGES),cluster 5 is missing)
	$(call eco_spare_refusal,unused_listed,$(ECO_SPARE_DB),$(ECO_SPARE_BAD_DIR)/unused_listed.eco,$(ECO_SPARE_UNUSED) is listed as used)

# ---- mask changes ------------------------------------------------------------------------
# The GDS of the release and of the ECO are compared layer by layer, and
# every base layer must come out unchanged. The comparison then runs on a
# copy of the ECO's GDS with one spare moved by a site, which it must
# refuse. Both GDS files are read as they stand, because a prerequisite on
# them would let make rebuild the release's database.
ECO_GDS          := $(ECO_FINAL)/$(TOP).gds
ECO_MASK_REPORT  := $(ECO_FINAL)/$(TOP)_mask_changes.txt
ECO_MASK_DIR     := $(ECO_DIR)/masks
ECO_MASK_MOVED   ?= spare_00_NOR2x1_0
MASK_DIFF         = $(GDS_CMD) $(FLOW_DIR)/mask_diff.py --threads 4

.PHONY: eco-masks
eco-masks: eco-defined
	$(MASK_DIFF) $(FINAL_GDS) $(ECO_GDS) $(ECO_MASK_REPORT)
	mkdir -p $(ECO_MASK_DIR)
	$(MASK_DIFF) --move $(ECO_MASK_MOVED) $(ECO_GDS) $(ECO_MASK_DIR)/$(TOP)_moved.gds
	@if $(MASK_DIFF) $(FINAL_GDS) $(ECO_MASK_DIR)/$(TOP)_moved.gds $(ECO_MASK_DIR)/moved_changes.txt \
	    > $(ECO_MASK_DIR)/moved.log 2>&1; then \
	    echo "mask_diff passed a moved cell"; exit 1; \
	elif ! grep '^MISS' $(ECO_MASK_DIR)/moved.log; then \
	    tail -5 $(ECO_MASK_DIR)/moved.log; echo "mask_diff failed on the moved cell without a MISS"; exit 1; \
	else \
	    echo "mask_diff refused the moved cell, as it must"; \
	fi

# ---- ECO layout, views and checks ------------------------------------------------------
.PHONY: eco-handoff eco-checks eco-handoff-check eco-signoff-here

eco: eco-synth $(ECO_FINAL_DB)
	$(ECO_MAKE) gds

# The second make holds the ECO's database as old, so the views are removed
# whenever its content changes, and written again.
eco-handoff: eco
	@sum=$$(sha256sum < $(ECO_FINAL_DB)); \
	if [ "$$sum" != "$$(cat $(ECO_DIR)/views.sum 2>/dev/null)" ]; then \
	    rm -rf $(ECO_DIR)/handoff $(ECO_DIR)/read_back $(ECO_DIR)/view_constraints; \
	    echo "$$sum" > $(ECO_DIR)/views.sum; \
	fi
	$(ECO_MAKE) handoff

eco-handoff-check: eco-handoff
	$(ECO_MAKE) handoff-check

# The project's own checks on the ECO database.
eco-checks: eco-handoff
	status=0; \
	$(MAKE) eco-check-spares eco-masks eco-paths || status=1; \
	$(ECO_MAKE) -k checks reset-x reset-x-routed scan-shift-routed equivalence-routed equivalence-release \
	    hold-buffers handoff-check || status=1; \
	exit $$status

# Sign-off of the ECO on the release's rebuilt database.
eco-signoff-here: eco-handoff
	status=0; \
	$(SIGNOFF) run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out $(BUILD)/signoff/its_$(ECO_NAME) || status=1; \
	$(MAKE) eco-checks || status=1; \
	exit $$status

else

# ============================================================================
# Targets of the second make, in the ECO's build folder
# ============================================================================

# ---- four-state reset simulation of the routed netlist ---------------------------------
.PHONY: reset-x-routed equivalence-release

reset-x-routed: $(FINAL_NETLIST) $(SIM_CELLS)
	@$(call sim_check,reset_x_routed,its_reset_x_tb,RESET X,-nospecify $(FINAL_NETLIST) $(SIM_CELLS) $(SIM_MACROS) $(RESET_X_TB))

# ---- the release's netlist against the fixed RTL ----------------------------------------
# The proof must not pass, since the routed netlist of the release still
# behaves as before the fix. A difference that shows only after a command
# has been fetched leaves the proof without a relation between the
# registers, so it may end without an answer (exit 2) rather than with a
# trace; either verdict refuses the netlist, and a shorter budget serves.
equivalence-release: $(RELEASE_NETLIST)
	@if EQ_BUDGET_S=300 $(EQ_CMD) $(RELEASE_NETLIST) $(ITS_BUILD)/equivalence_release \
	    > $(ITS_BUILD)/equivalence_release.log 2>&1; then \
	    echo "the equivalence proof passed the release's netlist against the fixed RTL"; exit 1; \
	elif grep -q 'Verdict: \(NOT EQUIVALENT\|INCONCLUSIVE\)' $(ITS_BUILD)/equivalence_release.log; then \
	    grep -o 'Verdict: [A-Z ]*([^)]*)' $(ITS_BUILD)/equivalence_release.log; \
	    echo "the equivalence proof refused the release's netlist against the fixed RTL, as it must"; \
	else \
	    tail -3 $(ITS_BUILD)/equivalence_release.log; echo "the equivalence proof ended without a verdict"; exit 1; \
	fi

endif
