# ============================================================================
# flow.mk : synthesis and layout through global placement
# ============================================================================

# ---- design ------------------------------------------------------------------
TOP             ?= its
TRACKER_ENTRIES ?= 96
DESIGN_JSON     ?= design.json
RTL_FILES       ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')

# Each outline builds in a folder of its own, and its hand-off files carry
# its name. The cell in them is the design's.
LAYOUT    ?= its
ITS_BUILD ?= $(BUILD)/$(LAYOUT)
VIEW_NAME := $(LAYOUT)
FLOW_DIR  := flow
CONSTRAINTS_DIR := constraints

export TOP TRACKER_ENTRIES

# ---- kit ---------------------------------------------------------------------
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR      := $(PLATFORM_DIR)/lef

VT_TAGS      := L SL
VT_NAMES     := LVT SLVT
CELL_GROUPS  := AO INVBUF OA SEQ SIMPLE
cell_lib = $(firstword $(wildcard $(LIB_DIR)/asap7sc7p5t_$(1)_$(2)_$(3)_nldm_*.lib*))
corner_libs = $(foreach vt,$(VT_NAMES),$(foreach group,$(CELL_GROUPS),$(call cell_lib,$(group),$(vt),$(1))))

MACROS     := fakeram7_64x256 fakeram_256x64 fakeram7_256x32 fakeram_32x46
MACRO_LIBS := $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
MACRO_LEFS := $(foreach macro,$(MACROS),$(LEF_DIR)/$(macro).lef)
TECH_LEF   := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS  := $(foreach vt,$(VT_TAGS),$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SLOW_LIBS  := $(call corner_libs,SS)

export PLATFORM_DIR TECH_LEF CELL_LEFS MACRO_LEFS MACRO_LIBS SLOW_LIBS

# The kit comes from the flow scripts' installation named by FLOW_HOME. Make
# reads an empty kit path without complaint, so the first step of every run
# stops here with the reason. kit-check-fault must see it refuse an unset
# FLOW_HOME and one that holds no ASAP7 kit.
KIT_FILES := $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(MACRO_LIBS)

.PHONY: kit-check kit-check-fault
kit-check:
	@test -n "$(FLOW_HOME)" || { echo "kit-check: FLOW_HOME is not set; it must name the flow scripts' folder that holds platforms/asap7"; exit 1; }
	@test -d "$(PLATFORM_DIR)" || { echo "kit-check: FLOW_HOME=$(FLOW_HOME) holds no ASAP7 kit ($(PLATFORM_DIR) is missing)"; exit 1; }
	@for file in $(KIT_FILES); do test -f $$file || { echo "kit-check: the ASAP7 kit lacks $$file"; exit 1; }; done
	@test $(words $(SLOW_LIBS)) -eq 10 || { echo "kit-check: $(words $(SLOW_LIBS)) of the 10 slow cell libraries found under $(LIB_DIR)"; exit 1; }
	@echo "kit-check: ASAP7 kit in $(PLATFORM_DIR)"

kit-check-fault:
	@mkdir -p $(BUILD)
	@for home in unset /tmp; do \
	    if [ $$home = unset ]; then \
	        env -u FLOW_HOME -u PLATFORM_DIR $(MAKE) -s --no-print-directory kit-check > $(BUILD)/kit_check.log 2>&1; \
	    else \
	        env -u PLATFORM_DIR FLOW_HOME=$$home $(MAKE) -s --no-print-directory kit-check > $(BUILD)/kit_check.log 2>&1; \
	    fi && { echo "kit-check passed FLOW_HOME $$home"; exit 1; }; \
	    grep '^kit-check:' $(BUILD)/kit_check.log; echo "kit-check refused FLOW_HOME $$home, as it must"; \
	done

tools-check: kit-check

# ---- timing view of the flow ---------------------------------------------------
# The layout steps time the functional mode at the slow corner, as sign-off
# names it.
SIGNOFF_MODE   := func
SIGNOFF_CORNER := SS
SIGNOFF_ROLE   := slow
FUNC_SDC       := $(CONSTRAINTS_DIR)/func.sdc
SIGNOFF_SDC_DIR ?= /opt/signoff
SDC_FILES      := $(wildcard $(CONSTRAINTS_DIR)/*.sdc $(CONSTRAINTS_DIR)/*.tcl)

export SIGNOFF_MODE SIGNOFF_CORNER SIGNOFF_ROLE FUNC_SDC SIGNOFF_SDC_DIR

# ---- synthesis -----------------------------------------------------------------
# Stock bars of the kit's small cells, and the flip-flop without a scan twin.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
# Every outline lays out the netlist of the main one, which only the main
# layout's build writes.
SYNTH_DIR      := $(if $(filter its,$(LAYOUT)),$(ITS_BUILD),$(BUILD)/its)/synth
SYNTH_NETLIST  := $(SYNTH_DIR)/its.v

export SYNTH_EFFORT SYNTH_THREADS SYNTH_DONT_USE
export SYNTH_LIBS     = $(SLOW_LIBS)
export SYNTH_LEFS     = $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)
export SYNTH_SDC     := $(FUNC_SDC)
export SYNTH_STAGES   = $(SYNTH_DIR)/stages
export SYNTH_REPORTS  = $(SYNTH_DIR)/reports
export SYNTH_NETLIST
export RTL_FILES

# ---- layout ------------------------------------------------------------------
# Each outline has a settings file of its own, by stage of the flow.
include $(FLOW_DIR)/$(LAYOUT).mk

# ---- stages --------------------------------------------------------------------
PNR_DIR   := $(ITS_BUILD)/pnr
PLACE_DIR := $(ITS_BUILD)/place

export PNR_DIR PLACE_DIR

stage_db = $(PNR_DIR)/$(1).odb

# Each stage is redone when the content of its inputs changes: the sum file
# holds the sums of the stage's files and the values of its settings, and it
# is rewritten only when they differ. Every stage starts from the database
# that the stage before it saved.
COMMON_TCL := $(FLOW_DIR)/common.tcl $(FLOW_DIR)/checks.tcl $(FLOW_DIR)/pin_order.tcl
KIT_SETTINGS := PLATFORM_DIR TECH_LEF CELL_LEFS MACRO_LEFS SLOW_LIBS MACRO_LIBS TOP PNR_DONT_USE \
                SIGNOFF_MODE SIGNOFF_CORNER SIGNOFF_ROLE FUNC_SDC

stage_script = $(or $(STAGE_SCRIPT_$(1)),$(FLOW_DIR)/$(1).tcl)

define stage_rule
$(PNR_DIR)/$(1).sum: $(2) FORCE | $(PNR_DIR)
	@{ sha256sum $(call stage_script,$(1)) $(COMMON_TCL) $(2) $(SDC_FILES) $(3); \
	   echo '$(foreach name,$(KIT_SETTINGS) $(4),$(name)=$($(name)))'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(call stage_db,$(1)): $(PNR_DIR)/$(1).sum
	@start=$$$$(date +%s); \
	STAGE_INPUT=$(2) STAGE_OUTPUT=$$@ $(PNR_CMD) -log $(PNR_DIR)/$(1).log $(call stage_script,$(1)) && \
	echo "$(1) $$$$(( $$$$(date +%s) - start )) s" > $(PNR_DIR)/reports/$(1).time
endef

# ---- targets -------------------------------------------------------------------
.PHONY: synth floorplan place equivalence early check-floorplan picture pnr-script FORCE

FORCE:

$(SYNTH_DIR) $(PNR_DIR) $(PLACE_DIR):
	mkdir -p $@ $@/reports

ifeq ($(LAYOUT),its)

SYNTH_SETTINGS := TOP TRACKER_ENTRIES RTL_FILES SYNTH_EFFORT SYNTH_DONT_USE SYNTH_LIBS \
                  MACRO_LIBS SYNTH_LEFS SYNTH_SDC SIGNOFF_ROLE

$(SYNTH_DIR)/synth.sum: $(RTL_FILES) FORCE | $(SYNTH_DIR)
	@{ sha256sum $(RTL_FILES) tools/synth.tcl $(SDC_FILES); \
	   echo '$(foreach name,$(SYNTH_SETTINGS),$(name)=$($(name)))'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SYNTH_NETLIST): $(SYNTH_DIR)/synth.sum
	@start=$$(date +%s); \
	$(SYNTH_CMD) 2> $(SYNTH_DIR)/synth.log && \
	echo "synth $$(( $$(date +%s) - start )) s" > $(SYNTH_DIR)/reports/synth.time

synth: $(SYNTH_NETLIST)

else

$(SYNTH_NETLIST): FORCE
	$(MAKE) LAYOUT=its synth

synth: $(SYNTH_NETLIST)

endif

# ---- cells by unit -------------------------------------------------------------
# The size plan counts each unit's cells in a run that keeps the unit borders.
UNIT_SIZES := $(SYNTH_DIR)/reports/unit_cells.txt

.PHONY: unit-sizes
unit-sizes: $(SYNTH_DIR)/synth.sum
	UNIT_SIZES_REPORT=$(UNIT_SIZES) $(UNIT_SIZES_CMD) 2> $(SYNTH_DIR)/unit_sizes.log
	python3 $(FLOW_DIR)/unit_sizes.py $(UNIT_SIZES)

$(eval $(call stage_rule,floorplan,$(SYNTH_NETLIST),,CORE_UTILIZATION CORE_ASPECT CORE_MARGIN DIE_WIDTH DIE_HEIGHT CORE_WIDTH CORE_HEIGHT MACRO_KEEP_OUT MACRO_HALO_X MACRO_HALO_Y REPLAY_OFFSET $(FLOORPLAN_SETTINGS)))
$(eval $(call stage_rule,pins,$(call stage_db,floorplan),$(PIN_ORDER),PIN_ORDER PIN_MACRO_MARGIN PIN_CENTRE_GAP))
$(eval $(call stage_rule,taps,$(call stage_db,pins),,TAP_CELL TAP_DISTANCE MACRO_HALO_X MACRO_HALO_Y))
$(eval $(call stage_rule,pdn,$(call stage_db,taps),,$(PDN_SETTINGS)))
$(eval $(call stage_rule,scan_swap,$(call stage_db,pdn),,))
$(eval $(call stage_rule,global_place,$(call stage_db,scan_swap),,PLACE_DENSITY PLACE_KEEP_REPAIR SIGNAL_LAYERS CLOCK_LAYERS))
$(eval $(call stage_rule,scan_stitch,$(call stage_db,global_place),,SCAN_CHAINS_CLK SCAN_CHAINS_PCLK))
$(eval $(call stage_rule,spares,$(call stage_db,scan_stitch),$(FLOW_DIR)/spare_sites.tcl,$(SPARE_SETTINGS)))
$(eval $(call stage_rule,repair,$(call stage_db,spares),,SIGNAL_LAYERS CLOCK_LAYERS SETUP_MARGIN SCAN_CHAINS_CLK SCAN_CHAINS_PCLK))

floorplan: $(call stage_db,pins)

place: $(call stage_db,repair)

# ---- equivalence of the placed netlist with the RTL ---------------------------
EQ_DIR := $(ITS_BUILD)/equivalence

equivalence: $(call stage_db,repair)
	$(EQ_CMD) $(PLACE_DIR)/its.v $(EQ_DIR)

# ---- floorplan and scan targets on the placed design ----------------------------
# The check runs on the placed design, then on bad inputs that it must
# refuse: a copy whose collection table is turned R180, and for the main
# outline a copy whose die is taller than the fixed outline, for the tall
# outline the main outline's placed design.
CHECK_FIGURES := $(PNR_DIR)/reports/floorplan.txt
CHECK_FLOORPLAN = CHECK_DEF=$(1) CHECK_SCAN=$(2) CHECK_FLOORPLAN_FIGURES=$(CHECK_FIGURES) \
                  $(PNR_CMD) $(FLOW_DIR)/check_floorplan.tcl
MAIN_PLACED_DEF := $(BUILD)/its/place/its.def

# $(1) bad design, $(2) whether it has chains, $(3) log name, $(4) what it is
define floorplan_refused
	@if $(call CHECK_FLOORPLAN,$(1),$(2)) > $(PNR_DIR)/$(3).log 2>&1; then \
	    echo "check_floorplan passed $(4)"; exit 1; \
	else \
	    grep MISS $(PNR_DIR)/$(3).log | head -5; echo "check_floorplan refused $(4), as it must"; \
	fi
endef

ifneq ($(LAYOUT),its)
$(MAIN_PLACED_DEF): FORCE
	$(MAKE) LAYOUT=its place
endif

check-floorplan: $(call stage_db,repair) $(if $(filter-out its,$(LAYOUT)),$(MAIN_PLACED_DEF))
	$(call CHECK_FLOORPLAN,$(PLACE_DIR)/its.def,1)
	sed '/u_coll_table.u_mem /s/ N ;/ S ;/' $(PLACE_DIR)/its.def > $(PLACE_DIR)/its_turned.def
	$(call floorplan_refused,$(PLACE_DIR)/its_turned.def,1,check_turned,the turned macro)
ifeq ($(LAYOUT),its)
	sed 's/^DIEAREA ( 0 0 ) ( \([0-9]*\) \([0-9]*\) ) ;/DIEAREA ( 0 0 ) ( \1 119592 ) ;/' $(PLACE_DIR)/its.def > $(PLACE_DIR)/its_taller.def
	! cmp -s $(PLACE_DIR)/its.def $(PLACE_DIR)/its_taller.def
	$(call floorplan_refused,$(PLACE_DIR)/its_taller.def,1,check_taller,a die taller than the fixed outline)
else
	$(call floorplan_refused,$(MAIN_PLACED_DEF),1,check_main,the main outline's placed design)
endif

# The outline, macros, pins and grid are checked once more at the floorplan,
# before the chains exist, for continuous integration.
FLOORPLAN_DEF := $(ITS_BUILD)/floorplan/its.def

$(FLOORPLAN_DEF): $(call stage_db,pdn) $(FLOW_DIR)/write_def.tcl
	mkdir -p $(dir $@)
	STAGE_INPUT=$< STAGE_DEF=$@ $(PNR_CMD) $(FLOW_DIR)/write_def.tcl

.PHONY: check-floorplan-early
check-floorplan-early: $(FLOORPLAN_DEF) $(if $(filter-out its,$(LAYOUT)),$(MAIN_PLACED_DEF))
	$(call CHECK_FLOORPLAN,$(FLOORPLAN_DEF),0)
ifneq ($(LAYOUT),its)
	$(call floorplan_refused,$(MAIN_PLACED_DEF),0,check_main_early,the main outline's placed design)
endif

# ---- spare clusters ------------------------------------------------------------------
# The check runs on the placed design, then on two copies that it must
# refuse: one with a spare's output joined to a functional net, and one
# with a whole cluster removed. On the routed design the spare flip-flops
# must be held as well.
SPARE_DIR := $(PNR_DIR)/spares
CHECK_SPARES = SPARE_FLOPS_HELD=$(2) CHECK_DB=$(1) SPARE_REPORT=$(3) $(PNR_CMD) $(FLOW_DIR)/check_spares.tcl

define spare_check
	mkdir -p $(SPARE_DIR)
	$(call CHECK_SPARES,$(1),$(2),$(SPARE_DIR)/$(3).txt)
	STAGE_INPUT=$(1) SPARE_BAD_DIR=$(SPARE_DIR) $(PNR_CMD) $(FLOW_DIR)/spare_bad.tcl > $(SPARE_DIR)/bad.log 2>&1 || \
	    { tail -5 $(SPARE_DIR)/bad.log; exit 1; }
	@for bad in output_joined cluster_missing; do \
	    if $(call CHECK_SPARES,$(SPARE_DIR)/$$bad.odb,$(2),$(SPARE_DIR)/$$bad.txt) > $(SPARE_DIR)/$$bad.log 2>&1; then \
	        echo "check_spares passed the bad input $$bad"; exit 1; \
	    else \
	        grep MISS $(SPARE_DIR)/$$bad.txt | head -3; echo "check_spares refused the bad input $$bad, as it must"; \
	    fi; \
	done
endef

.PHONY: check-spares check-spares-routed
check-spares: $(call stage_db,repair)
	$(call spare_check,$(call stage_db,repair),0,placed)

check-spares-routed: $(call stage_db,final)
	$(call spare_check,$(call stage_db,final),1,routed)

# ---- sign-off's early checks on the placed design ---------------------------------
SIGNOFF_CONFIG := signoff/$(LAYOUT).toml

early: $(call stage_db,repair)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACE_DIR)/its.def --out $(BUILD)/signoff/early_$(LAYOUT)

# The same on the floorplan, for an outline that continuous integration does
# not place.
.PHONY: early-floorplan
early-floorplan: $(FLOORPLAN_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(FLOORPLAN_DEF) --out $(BUILD)/signoff/early_floorplan_$(LAYOUT)

# ---- picture of the placed design -----------------------------------------------
PICTURE_FILE ?= doc/figures/its_placed.png

picture: $(call stage_db,repair)
	mkdir -p $(dir $(PICTURE_FILE))
	PICTURE_DEF=$(PLACE_DIR)/its.def PICTURE_FILE=$(PICTURE_FILE) $(PICTURE_CMD) $(FLOW_DIR)/picture.tcl

# ---- picture of the registers by unit --------------------------------------------
# Only the registers keep their unit in their names after synthesis.
UNITS_PICTURE ?= doc/figures/$(VIEW_NAME)_units.png
UNIT_BOXES    := $(PNR_DIR)/reports/unit_boxes.txt

.PHONY: picture-units
picture-units: $(call stage_db,repair)
	mkdir -p $(dir $(UNITS_PICTURE)) $(dir $(UNIT_BOXES))
	PICTURE_DEF=$(PLACE_DIR)/its.def UNIT_BOXES=$(UNIT_BOXES) $(PICTURE_CMD) $(FLOW_DIR)/unit_boxes.tcl
	python3 $(FLOW_DIR)/picture_units.py $(UNIT_BOXES) $(UNITS_PICTURE)

# ---- a script in the flow's settings, on a saved stage -------------------------
# make pnr-script SCRIPT=file.tcl STAGE=global_place
pnr-script:
	STAGE_INPUT=$(call stage_db,$(STAGE)) STAGE_OUTPUT=$(PNR_DIR)/scratch.odb $(PNR_CMD) $(SCRIPT)

# ============================================================================
# Clock tree, routing and final stages
# ============================================================================

# ---- timing scenes -------------------------------------------------------------
# The stages from the clock tree on repair setup and hold in a slow and a
# fast scene, each with its own libraries and corner role.
FAST_LIBS := $(call corner_libs,FF)
LATE_TCL  := $(FLOW_DIR)/corners.tcl $(FLOW_DIR)/reports.tcl $(FLOW_DIR)/clock_tree.tcl

export FAST_LIBS

# ---- clock tree ----------------------------------------------------------------

$(eval $(call stage_rule,cts,$(call stage_db,repair),$(LATE_TCL) $(FLOW_DIR)/scan_order.tcl $(NET_LAYERS_HOOK),FAST_LIBS SIGNAL_LAYERS CLOCK_TRUNK_LAYERS CTS_MAX_SKEW CTS_SETUP_MARGIN CTS_HOLD_MARGIN MACRO_EARLY_CLOCK MACRO_CLOCK_ADVANCE SCAN_CHAINS_CLK SCAN_CHAINS_PCLK))

.PHONY: cts
cts: $(call stage_db,cts)

# ---- global route --------------------------------------------------------------

$(eval $(call stage_rule,grt,$(call stage_db,cts),$(LATE_TCL),FAST_LIBS SIGNAL_LAYERS CLOCK_TRUNK_LAYERS ROUTE_ADJUSTMENT ROUTE_SETUP_MARGIN ROUTE_HOLD_MARGIN))

.PHONY: grt
grt: $(call stage_db,grt)

# ---- detailed route --------------------------------------------------------------
export ROUTE_THREADS := $(TOOL_THREADS)

$(eval $(call stage_rule,route,$(call stage_db,grt),$(LATE_TCL),FAST_LIBS SIGNAL_LAYERS ROUTE_THREADS))

.PHONY: route
route: $(call stage_db,route)

# ---- ECO on the routed design ----------------------------------------------------

$(eval $(call stage_rule,eco,$(call stage_db,route),$(LATE_TCL),FAST_LIBS SIGNAL_LAYERS ROUTE_THREADS ECO_SETUP_MARGIN ECO_HOLD_MARGIN CLOCK_TRUNK_LAYERS TRUNK_PIN_REACH))

.PHONY: eco
eco: $(call stage_db,eco)

# ---- fill and final views ----------------------------------------------------------
FINAL_DIR     := $(ITS_BUILD)/final
FINAL_DEF     := $(FINAL_DIR)/$(TOP).def
FINAL_NETLIST := $(FINAL_DIR)/$(TOP).v
FINAL_GDS     := $(FINAL_DIR)/$(TOP).gds

export FINAL_DIR
FILL_KINDS := DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5
export FILL_CELLS := $(foreach vt,$(VT_TAGS),$(foreach kind,$(FILL_KINDS),$(kind)_ASAP7_75t_$(vt)))

$(eval $(call stage_rule,final,$(call stage_db,eco),$(LATE_TCL),FILL_CELLS FINAL_DIR TAP_CELL))

$(FINAL_DEF) $(FINAL_NETLIST): $(call stage_db,final)
	@test -f $@

.PHONY: final
final: $(FINAL_DEF)

# ---- GDS -----------------------------------------------------------------------------
# The kit's cell layouts are placed by name as instances; the macros have
# none in the kit and stay empty.
export KLAYOUT_TECH    := $(PLATFORM_DIR)/KLayout/asap7.lyt
export CELL_GDS        := $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
export GDS_BLACK_BOXES := fakeram.*

$(FINAL_GDS): $(FINAL_DEF) $(FLOW_DIR)/gds.py
	GDS_DEF=$(FINAL_DEF) GDS_FILE=$(FINAL_DIR)/partial.gds $(GDS_CMD) $(FLOW_DIR)/gds.py > $(FINAL_DIR)/gds.log 2>&1 || \
	    { cat $(FINAL_DIR)/gds.log; exit 1; }
	@tail -1 $(FINAL_DIR)/gds.log
	mv $(FINAL_DIR)/partial.gds $@

.PHONY: gds
gds: $(FINAL_GDS)

# ============================================================================
# Hand-off views
# ============================================================================
HANDOFF_DIR    := $(ITS_BUILD)/handoff
VIEW_SDC_DIR   := $(ITS_BUILD)/view_constraints
VIEW_SDC       := $(VIEW_SDC_DIR)/func.sdc
TRUNK_REPORT   := $(HANDOFF_DIR)/$(VIEW_NAME)_clock_trunk.txt

export HANDOFF_DIR VIEW_NAME

$(HANDOFF_DIR):
	mkdir -p $@

# ---- speed grades ------------------------------------------------------------------
GRADE_VIEW_DIR  := $(ITS_BUILD)/views_900

SECOND_GRADES   := $(filter-out $(BUILT_GRADE),$(GRADES))

# The mode files of the 1.1 GHz grade have no suffix.
grade_suffix = $(if $(filter-out 1100,$(1)),_$(1))
grade_sdc    = $(VIEW_SDC_DIR)/$(2)$(call grade_suffix,$(1)).sdc
grade_limits = $(or $(LIMITS_FILE),signoff/its$(call grade_suffix,$(1)).limits.toml)

# ---- constraints of the views ------------------------------------------------------
# A copy of the constraints of both modes and grades without the driving
# cells, which the timing model would count into every arc.
$(VIEW_SDC): $(SDC_FILES)
	rm -rf $(VIEW_SDC_DIR)
	mkdir -p $(VIEW_SDC_DIR)
	cp $(SDC_FILES) $(VIEW_SDC_DIR)/
	sed -i '/^\s*set_driving_cell/d' $(VIEW_SDC_DIR)/*
	! grep -l set_driving_cell $(VIEW_SDC_DIR)/*

# ---- timing views, parasitics, abstract ----------------------------------------------
# One session a corner, mode and grade, each grade into its own folder. The
# functional session of a corner extracts the parasitics, which the shift
# session of that corner and grade reads, so that the sessions of the two
# grades differ only in their constraints. The slow functional session of
# the built grade also writes the LEF abstract, and the slow functional
# session of each grade writes the constraints of both modes as the timer
# holds them. The functional views keep their names without a mode.
VIEW_FILES = $(call stage_db,final) $(VIEW_SDC) $(FLOW_DIR)/views.tcl | $(HANDOFF_DIR)

view_name = $(if $(filter-out func,$(1)),$(1)_)$(2)

# corner, libraries, role, mode, grade, folder, abstract
define view_rule
$(6)/$(VIEW_NAME)_$(call view_name,$(4),$(1)).lib: $(VIEW_FILES) $(if $(filter shift,$(4)),$(6)/$(VIEW_NAME)_$(1).spef)
	mkdir -p $(6)
	VIEW_DB=$(call stage_db,final) VIEW_LIBS="$(2)" VIEW_ROLE=$(3) VIEW_CORNER=$(1) VIEW_MODE=$(4) \
	    VIEW_GRADE=$(5) VIEW_DIR=$(6) VIEW_ABSTRACT=$(7) \
	    VIEW_SDC=$(call grade_sdc,$(5),$(4)) VIEW_SHIFT_SDC=$(call grade_sdc,$(5),shift) \
	    $(PNR_CMD) -log $(PNR_DIR)/views_$(5)_$(call view_name,$(4),$(1)).log $(FLOW_DIR)/views.tcl
endef

$(eval $(call view_rule,SS,$(SLOW_LIBS),slow,func,$(BUILT_GRADE),$(HANDOFF_DIR),1))
$(eval $(call view_rule,FF,$(FAST_LIBS),fast,func,$(BUILT_GRADE),$(HANDOFF_DIR),0))
$(eval $(call view_rule,SS,$(SLOW_LIBS),slow,shift,$(BUILT_GRADE),$(HANDOFF_DIR),0))
$(eval $(call view_rule,FF,$(FAST_LIBS),fast,shift,$(BUILT_GRADE),$(HANDOFF_DIR),0))
ifneq ($(SECOND_GRADES),)
$(eval $(call view_rule,SS,$(SLOW_LIBS),slow,func,$(SECOND_GRADES),$(GRADE_VIEW_DIR),0))
$(eval $(call view_rule,FF,$(FAST_LIBS),fast,func,$(SECOND_GRADES),$(GRADE_VIEW_DIR),0))
$(eval $(call view_rule,SS,$(SLOW_LIBS),slow,shift,$(SECOND_GRADES),$(GRADE_VIEW_DIR),0))
$(eval $(call view_rule,FF,$(FAST_LIBS),fast,shift,$(SECOND_GRADES),$(GRADE_VIEW_DIR),0))
endif

define spef_rule
$(1)/$(VIEW_NAME)_$(2).spef: $(1)/$(VIEW_NAME)_$(2).lib
	@test -f $$@
endef
$(foreach folder,$(HANDOFF_DIR) $(if $(SECOND_GRADES),$(GRADE_VIEW_DIR)),$(foreach corner,SS FF,$(eval $(call spef_rule,$(folder),$(corner)))))

$(HANDOFF_DIR)/$(VIEW_NAME).lef: $(HANDOFF_DIR)/$(VIEW_NAME)_SS.lib
	@test -f $@

GRADE_VIEWS := $(addprefix $(GRADE_VIEW_DIR)/$(VIEW_NAME)_,SS.lib FF.lib shift_SS.lib shift_FF.lib SS.spef FF.spef)

# ---- constraints that stand alone --------------------------------------------------
# The project's constraints source a file of the sign-off installation, which
# the chip team does not have. A written SDC that sources any file or names
# /opt/ is refused, and the slow view is removed so that the session runs
# again.
grade_sdcs = $(HANDOFF_DIR)/$(VIEW_NAME)_func_$(1).sdc $(HANDOFF_DIR)/$(VIEW_NAME)_shift_$(1).sdc
HANDOFF_SDCS := $(foreach grade,$(GRADES),$(call grade_sdcs,$(grade)))

sdc_alone = ! grep -HnE '(^|[;{[])[[:space:]]*source[[:space:]]|/opt/' $(1)

$(call grade_sdcs,$(BUILT_GRADE)): $(HANDOFF_DIR)/$(VIEW_NAME)_SS.lib
	@test -f $@
	@$(call sdc_alone,$@) || { echo "MISS: $@ does not stand alone"; rm -f $<; exit 1; }

ifneq ($(SECOND_GRADES),)
$(call grade_sdcs,$(SECOND_GRADES)): $(GRADE_VIEW_DIR)/$(VIEW_NAME)_SS.lib
	@test -f $@
	@$(call sdc_alone,$@) || { echo "MISS: $@ does not stand alone"; rm -f $<; exit 1; }
endif

# ---- copies ------------------------------------------------------------------------
$(HANDOFF_DIR)/$(VIEW_NAME).gds: $(FINAL_GDS) | $(HANDOFF_DIR)
	cp $< $@
$(HANDOFF_DIR)/$(VIEW_NAME).v: $(FINAL_NETLIST) | $(HANDOFF_DIR)
	cp $< $@
$(HANDOFF_DIR)/$(VIEW_NAME).pins: $(PIN_ORDER) | $(HANDOFF_DIR)
	cp $< $@

# ---- scan chains -------------------------------------------------------------------
# Traced in the routed database, flip-flop by flip-flop in shift order.
SCAN_VIEW := $(HANDOFF_DIR)/$(VIEW_NAME)_scan_chains.txt

$(SCAN_VIEW): $(call stage_db,final) $(FLOW_DIR)/scan_view.tcl $(COMMON_TCL) | $(HANDOFF_DIR)
	STAGE_INPUT=$(call stage_db,final) SCAN_VIEW=$@ \
	    $(PNR_CMD) -log $(PNR_DIR)/scan_view.log $(FLOW_DIR)/scan_view.tcl

# ---- spare cells --------------------------------------------------------------------
# Every spare with its cell, location, orientation and cluster.
SPARE_VIEW := $(HANDOFF_DIR)/$(VIEW_NAME)_spares.txt

$(SPARE_VIEW): $(call stage_db,final) $(FLOW_DIR)/spare_view.tcl $(COMMON_TCL) | $(HANDOFF_DIR)
	STAGE_INPUT=$(call stage_db,final) SPARE_VIEW=$@ \
	    $(PNR_CMD) -log $(PNR_DIR)/spare_view.log $(FLOW_DIR)/spare_view.tcl

HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/$(VIEW_NAME),.gds .lef _SS.lib _FF.lib _shift_SS.lib _shift_FF.lib .v _SS.spef \
                   _FF.spef .pins _clock_trunk.txt) \
                 $(HANDOFF_SDCS) $(SCAN_VIEW) $(SPARE_VIEW)

.PHONY: handoff
handoff: $(HANDOFF_VIEWS)
	@ls -l $(HANDOFF_VIEWS)
ifeq ($(LAYOUT)$(ITS_BUILD),its$(BUILD)/its)
	$(MAKE) LAYOUT=its_tall handoff
endif

# ============================================================================
# Read-back of the hand-off views
# ============================================================================
# Each view is read back once by the timer or the database and compared with
# the final layout. Every part writes its section of the report, and the
# target fails on any miss in them. Each comparison then runs once on a bad
# input, which it must refuse.
READ_BACK_DIR    := $(ITS_BUILD)/read_back
READ_BACK_REPORT := $(PNR_DIR)/reports/handoff_read_back.txt

# ---- ports and clocks compared --------------------------------------------------------
# An input and an output of each interface, with the ready inputs that pop
# the output queues, and both clocks.
export READ_BACK_INPUTS  := msi_devid[0] axi_rdata[0] axi_awready redist_ack_data[0] redist_msg_ready \
                            apb_pwdata[0] scan_in[0] scan_in[15]
export READ_BACK_OUTPUTS := msi_ready axi_araddr[47] redist_msg_data[0] apb_prdata[0] scan_out[0] scan_out[15]
export READ_BACK_CLOCKS  := clk pclk

# In shift mode, the scan ports of a clk chain and of the pclk chain, and an
# output of each interface, which toggles as its register shifts. The
# functional inputs reach only data pins that scan_en deselects.
READ_BACK_SHIFT_INPUTS  := scan_in[0] scan_in[15]
READ_BACK_SHIFT_OUTPUTS := scan_out[0] scan_out[15] msi_ready axi_araddr[47] redist_msg_data[0] apb_prdata[0]

# A view arc and the flat figure may differ by this much (ps). The view
# applies the top's late cell derate to the wire delays inside an output
# arc too, which the flat timing derates by the smaller net figure.
export READ_BACK_TOLERANCE   := 3
export READ_BACK_ENVIRONMENT := $(CONSTRAINTS_DIR)/environment.tcl

$(READ_BACK_DIR):
	mkdir -p $@

# ---- abstract ---------------------------------------------------------------------------
READ_BACK_LEF_CMD = STAGE_INPUT=$(call stage_db,final) READ_BACK_PINS=$(HANDOFF_DIR)/$(VIEW_NAME).pins \
                    $(PNR_CMD) $(FLOW_DIR)/read_back_lef.tcl

$(READ_BACK_DIR)/lef.txt: $(HANDOFF_DIR)/$(VIEW_NAME).lef $(HANDOFF_DIR)/$(VIEW_NAME).pins $(call stage_db,final) \
                          $(FLOW_DIR)/read_back_lef.tcl | $(READ_BACK_DIR)
	READ_BACK_LEF=$< READ_BACK_SECTION=$@ $(READ_BACK_LEF_CMD) > $(READ_BACK_DIR)/lef.log 2>&1 || \
	    { tail -5 $(READ_BACK_DIR)/lef.log; exit 1; }

# ---- timing views against flat timing, one corner and mode a session ------------------------
# The view of a mode is timed in a top with that mode's written constraints.
READ_BACK_ARCS := $(FLOW_DIR)/read_back_arcs.tcl

READ_BACK_VIEW_CMD = READ_BACK_NETLIST=$(HANDOFF_DIR)/$(VIEW_NAME).v READ_BACK_LEF=$(HANDOFF_DIR)/$(VIEW_NAME).lef \
                     READ_BACK_MODE=$(1) READ_BACK_SDC=$(HANDOFF_DIR)/$(VIEW_NAME)_$(1)_$(BUILT_GRADE).sdc \
                     $(PNR_CMD) $(FLOW_DIR)/read_back_view.tcl

define read_back_rule
$(READ_BACK_DIR)/flat_$(call view_name,$(4),$(1)).tcl: $(call stage_db,final) $(HANDOFF_DIR)/$(VIEW_NAME)_$(1).spef $(VIEW_SDC) \
        $(FLOW_DIR)/read_back_flat.tcl $(READ_BACK_ARCS) | $(READ_BACK_DIR)
	READ_BACK_DB=$(call stage_db,final) READ_BACK_SPEF=$(HANDOFF_DIR)/$(VIEW_NAME)_$(1).spef VIEW_SDC=$(VIEW_SDC_DIR)/$(4).sdc \
	    VIEW_LIBS="$(2)" VIEW_ROLE=$(3) READ_BACK_INPUTS="$(5)" READ_BACK_OUTPUTS="$(6)" READ_BACK_DATA=$$@ \
	    $(PNR_CMD) $(FLOW_DIR)/read_back_flat.tcl > $(READ_BACK_DIR)/flat_$(call view_name,$(4),$(1)).log 2>&1 || \
	    { tail -5 $(READ_BACK_DIR)/flat_$(call view_name,$(4),$(1)).log; exit 1; }

$(READ_BACK_DIR)/view_$(call view_name,$(4),$(1)).txt: $(READ_BACK_DIR)/flat_$(call view_name,$(4),$(1)).tcl \
        $(HANDOFF_DIR)/$(VIEW_NAME)_$(call view_name,$(4),$(1)).lib $(HANDOFF_DIR)/$(VIEW_NAME).lef $(HANDOFF_DIR)/$(VIEW_NAME).v \
        $(HANDOFF_DIR)/$(VIEW_NAME)_$(4)_$(BUILT_GRADE).sdc $(FLOW_DIR)/read_back_view.tcl $(READ_BACK_ARCS)
	READ_BACK_DATA=$$< READ_BACK_VIEW=$(HANDOFF_DIR)/$(VIEW_NAME)_$(call view_name,$(4),$(1)).lib VIEW_CORNER=$(1) \
	    VIEW_LIBS="$(2)" READ_BACK_INPUTS="$(5)" READ_BACK_OUTPUTS="$(6)" READ_BACK_SECTION=$$@ \
	    $(call READ_BACK_VIEW_CMD,$(4)) > $(READ_BACK_DIR)/view_$(call view_name,$(4),$(1)).log 2>&1 || \
	    { tail -5 $(READ_BACK_DIR)/view_$(call view_name,$(4),$(1)).log; exit 1; }
endef

$(eval $(call read_back_rule,SS,$(SLOW_LIBS),slow,func,$(READ_BACK_INPUTS),$(READ_BACK_OUTPUTS)))
$(eval $(call read_back_rule,FF,$(FAST_LIBS),fast,func,$(READ_BACK_INPUTS),$(READ_BACK_OUTPUTS)))
$(eval $(call read_back_rule,SS,$(SLOW_LIBS),slow,shift,$(READ_BACK_SHIFT_INPUTS),$(READ_BACK_SHIFT_OUTPUTS)))
$(eval $(call read_back_rule,FF,$(FAST_LIBS),fast,shift,$(READ_BACK_SHIFT_INPUTS),$(READ_BACK_SHIFT_OUTPUTS)))

# ---- each written SDC alone on the routed netlist --------------------------------------------
# The file of each mode and grade is also held to the locked periods of its
# grade: the clock periods, the bounds that follow them and the scan budgets.
READ_BACK_SDC_CMD = READ_BACK_NETLIST=$(HANDOFF_DIR)/$(VIEW_NAME).v $(PNR_CMD) $(FLOW_DIR)/read_back_sdc.tcl
locked_periods = $$(python3 $(FLOW_DIR)/locked_periods.py $(call grade_limits,$(1)) $(2))

# The stem is MODE_GRADE.
sdc_mode  = $(word 1,$(subst _, ,$(1)))
sdc_grade = $(word 2,$(subst _, ,$(1)))

$(READ_BACK_DIR)/sdc_%.txt: $(HANDOFF_DIR)/$(VIEW_NAME)_%.sdc $(HANDOFF_DIR)/$(VIEW_NAME).v $(FLOW_DIR)/read_back_sdc.tcl \
        $(FLOW_DIR)/locked_periods.py $(foreach grade,$(GRADES),$(call grade_limits,$(grade))) | $(READ_BACK_DIR)
	periods="$(call locked_periods,$(call sdc_grade,$*),$(call sdc_mode,$*))" && \
	READ_BACK_PERIODS="$$periods" READ_BACK_SDC=$< READ_BACK_SECTION=$@ $(READ_BACK_SDC_CMD) > $(READ_BACK_DIR)/sdc_$*.log 2>&1 || \
	    { tail -5 $(READ_BACK_DIR)/sdc_$*.log; exit 1; }

# ---- timing views of the two grades compared ---------------------------------------------
# The views and parasitics of the 900 MHz grade must equal the shipped ones
# after their first line, which names the writer, or differ only by the
# rounding of the minimum period, so that one set serves both grades. The
# tolerance is a tenth of the views' least printed step (0.01 ps); a value
# one printed step apart is listed as a rounding step (compare_views.py),
# and one two steps apart must be refused.
GRADE_VIEW_TOLERANCE := 0.001
GRADE_VIEW_FILES     := $(addprefix $(VIEW_NAME)_,SS.lib FF.lib shift_SS.lib shift_FF.lib SS.spef FF.spef)

compare_grade_views = python3 $(FLOW_DIR)/compare_views.py $(GRADE_VIEW_TOLERANCE) $(1) $(2) $(GRADE_VIEW_FILES) > $(3)

$(READ_BACK_DIR)/grades.txt: $(GRADE_VIEWS) $(addprefix $(HANDOFF_DIR)/,$(GRADE_VIEW_FILES)) $(FLOW_DIR)/compare_views.py \
        | $(READ_BACK_DIR)
	$(call compare_grade_views,$(GRADE_VIEW_DIR),$(HANDOFF_DIR),$@.new); \
	tail -1 $@.new | grep -q '^RESULT ' || { cat $@.new; exit 1; }
	mv $@.new $@

# ---- scan chains traced again in the routed netlist ------------------------------------------
READ_BACK_SCAN_CMD = STAGE_INPUT=$(HANDOFF_DIR)/$(VIEW_NAME).v $(PNR_CMD) $(FLOW_DIR)/read_back_scan.tcl

$(READ_BACK_DIR)/scan.txt: $(SCAN_VIEW) $(HANDOFF_DIR)/$(VIEW_NAME).v $(FLOW_DIR)/read_back_scan.tcl | $(READ_BACK_DIR)
	READ_BACK_SCAN=$< READ_BACK_SECTION=$@ $(READ_BACK_SCAN_CMD) > $(READ_BACK_DIR)/scan.log 2>&1 || \
	    { tail -5 $(READ_BACK_DIR)/scan.log; exit 1; }

# ---- spare cells listed against the routed layout --------------------------------------------
READ_BACK_SPARES_CMD = STAGE_INPUT=$(call stage_db,final) $(PNR_CMD) $(FLOW_DIR)/read_back_spares.tcl

$(READ_BACK_DIR)/spares.txt: $(SPARE_VIEW) $(call stage_db,final) $(FLOW_DIR)/read_back_spares.tcl | $(READ_BACK_DIR)
	READ_BACK_SPARES=$< READ_BACK_SECTION=$@ $(READ_BACK_SPARES_CMD) > $(READ_BACK_DIR)/spares.log 2>&1 || \
	    { tail -5 $(READ_BACK_DIR)/spares.log; exit 1; }

# ---- report -------------------------------------------------------------------------------------
READ_BACK_SECTIONS := $(addprefix $(READ_BACK_DIR)/,lef.txt view_SS.txt view_FF.txt view_shift_SS.txt view_shift_FF.txt \
                                                 $(foreach grade,$(GRADES),sdc_func_$(grade).txt sdc_shift_$(grade).txt) \
                                                 $(if $(SECOND_GRADES),grades.txt) scan.txt spares.txt)

# Every section ends on its result line; one that does not was cut short.
$(READ_BACK_REPORT): $(READ_BACK_SECTIONS)
	@for section in $^; do \
	    tail -1 $$section | grep -q '^RESULT ' || { echo "$$section has no result line"; exit 1; }; \
	done
	{ for section in $^; do cat $$section; echo; done; \
	  grep -h '^RESULT ' $^; } > $@.new
	mv $@.new $@

# ---- bad inputs -------------------------------------------------------------------------------
# A LEF with a wrong height and a renamed pin, a view of the wrong corner, the
# functional view in place of the shift view, an SDC that has lost the
# budget of one output, two SDCs that read other files, a chain description
# with two neighbouring flip-flops of chain 3 swapped, and a spare list with
# one spare moved by a site. Each comparison must report misses on its bad
# input. The wrong corner must miss on its arcs. The functional view has the
# arcs of the shift view, so it can miss only on its library name.
BAD_DIR := $(READ_BACK_DIR)/bad

# The 1.1 GHz functional SDC of the main outline, given under this outline's
# 900 MHz name.
WRONG_GRADE_SDC := $(BUILD)/its/handoff/its_func_1100.sdc

ifneq ($(LAYOUT),its)
$(WRONG_GRADE_SDC): FORCE
	$(MAKE) LAYOUT=its $@
endif

.PHONY: handoff-check
handoff-check: $(HANDOFF_VIEWS) $(READ_BACK_REPORT) $(WRONG_GRADE_SDC)
	@cat $(READ_BACK_REPORT)
	@for sdc in $(HANDOFF_SDCS); do $(call sdc_alone,$$sdc) || exit 1; done
	rm -rf $(BAD_DIR)
	mkdir -p $(BAD_DIR)
	sed -e 's/^\(  SIZE [0-9.]* BY \)[0-9.]*/\1100.00/' \
	    -e 's/^\(  PIN\|  END\) apb_paddr\[0\]$$/\1 apb_address_0/' $(HANDOFF_DIR)/$(VIEW_NAME).lef > $(BAD_DIR)/$(VIEW_NAME).lef
	@READ_BACK_LEF=$(BAD_DIR)/$(VIEW_NAME).lef READ_BACK_SECTION=$(BAD_DIR)/lef.txt $(READ_BACK_LEF_CMD) > $(BAD_DIR)/lef.log 2>&1; \
	if grep '^MISS' $(BAD_DIR)/lef.txt; then \
	    echo "the LEF read-back refused a wrong outline and pin name, as it must"; \
	else \
	    echo "the LEF read-back did not refuse a wrong outline and pin name"; exit 1; \
	fi
	@READ_BACK_DATA=$(READ_BACK_DIR)/flat_SS.tcl READ_BACK_VIEW=$(HANDOFF_DIR)/$(VIEW_NAME)_FF.lib VIEW_CORNER=FF \
	    VIEW_LIBS="$(FAST_LIBS)" READ_BACK_SECTION=$(BAD_DIR)/view.txt $(call READ_BACK_VIEW_CMD,func) > $(BAD_DIR)/view.log 2>&1; \
	if grep -q '^MISS: \(ideal\|driven\):' $(BAD_DIR)/view.txt; then \
	    grep '^MISS: \(ideal\|driven\):' $(BAD_DIR)/view.txt | head -3; \
	    echo "the view read-back refused the FF view against SS timing, as it must"; \
	else \
	    echo "the view read-back did not refuse the FF view against SS timing"; exit 1; \
	fi
	@READ_BACK_DATA=$(READ_BACK_DIR)/flat_shift_SS.tcl READ_BACK_VIEW=$(HANDOFF_DIR)/$(VIEW_NAME)_SS.lib VIEW_CORNER=SS \
	    VIEW_LIBS="$(SLOW_LIBS)" READ_BACK_INPUTS="$(READ_BACK_SHIFT_INPUTS)" READ_BACK_OUTPUTS="$(READ_BACK_SHIFT_OUTPUTS)" \
	    READ_BACK_SECTION=$(BAD_DIR)/view_shift.txt $(call READ_BACK_VIEW_CMD,shift) > $(BAD_DIR)/view_shift.log 2>&1; \
	if grep -q '^MISS' $(BAD_DIR)/view_shift.txt; then \
	    grep '^MISS' $(BAD_DIR)/view_shift.txt | head -3; \
	    echo "the shift read-back refused the functional view, as it must"; \
	else \
	    echo "the shift read-back did not refuse the functional view"; exit 1; \
	fi
	sed '/get_ports {msi_ready}/d' $(HANDOFF_DIR)/$(VIEW_NAME)_func_$(BUILT_GRADE).sdc > $(BAD_DIR)/$(VIEW_NAME)_func_$(BUILT_GRADE).sdc
	@periods="$(call locked_periods,$(BUILT_GRADE),func)" && \
	READ_BACK_PERIODS="$$periods" READ_BACK_SDC=$(BAD_DIR)/$(VIEW_NAME)_func_$(BUILT_GRADE).sdc READ_BACK_SECTION=$(BAD_DIR)/sdc.txt \
	    $(READ_BACK_SDC_CMD) > $(BAD_DIR)/sdc.log 2>&1; \
	if grep '^MISS' $(BAD_DIR)/sdc.txt; then \
	    echo "the SDC read-back refused an output without a budget, as it must"; \
	else \
	    echo "the SDC read-back did not refuse an output without a budget"; exit 1; \
	fi
	cp $(WRONG_GRADE_SDC) $(BAD_DIR)/$(VIEW_NAME)_func_900.sdc
	@periods="$(call locked_periods,900,func)" && \
	READ_BACK_PERIODS="$$periods" READ_BACK_SDC=$(BAD_DIR)/$(VIEW_NAME)_func_900.sdc READ_BACK_SECTION=$(BAD_DIR)/sdc_grade.txt \
	    $(READ_BACK_SDC_CMD) > $(BAD_DIR)/sdc_grade.log 2>&1; \
	if grep '^MISS' $(BAD_DIR)/sdc_grade.txt | head -4 | grep .; then \
	    echo "the SDC read-back refused the 1.1 GHz functional SDC as $(VIEW_NAME)_func_900.sdc, as it must"; \
	else \
	    echo "the SDC read-back did not refuse the 1.1 GHz functional SDC as $(VIEW_NAME)_func_900.sdc"; exit 1; \
	fi
ifneq ($(SECOND_GRADES),)
	mkdir -p $(BAD_DIR)/views_900
	cp $(GRADE_VIEWS) $(BAD_DIR)/views_900/
	cp $(GRADE_VIEW_DIR)/$(VIEW_NAME)_FF.lib $(BAD_DIR)/views_900/$(VIEW_NAME)_SS.lib
	$(call compare_grade_views,$(BAD_DIR)/views_900,$(HANDOFF_DIR),$(BAD_DIR)/grades.txt)
	@if grep '^MISS' $(BAD_DIR)/grades.txt; then \
	    echo "the comparison of the grades' views refused the FF view in place of the SS view, as it must"; \
	else \
	    echo "the comparison of the grades' views did not refuse the FF view in place of the SS view"; exit 1; \
	fi
	cp $(GRADE_VIEWS) $(BAD_DIR)/views_900/
	python3 -c 'import re, sys; lines = open(sys.argv[1]).read().split("\n"); \
	    index = next(i for i, line in enumerate(lines) if re.search(r"values\(\"\d+\.\d\d,", line)); \
	    value = re.search(r"values\(\"(\d+\.\d\d),", lines[index]).group(1); \
	    lines[index] = lines[index].replace(value, "%.2f" % (float(value) + 0.02), 1); \
	    open(sys.argv[1], "w").write("\n".join(lines))' $(BAD_DIR)/views_900/$(VIEW_NAME)_FF.lib
	$(call compare_grade_views,$(BAD_DIR)/views_900,$(HANDOFF_DIR),$(BAD_DIR)/grades_step.txt)
	@if grep '^MISS' $(BAD_DIR)/grades_step.txt; then \
	    echo "the comparison of the grades' views refused a value two printed steps apart, as it must"; \
	else \
	    echo "the comparison of the grades' views did not refuse a value two printed steps apart"; exit 1; \
	fi
endif
	echo 'set helpers /opt/signoff/sdc.tcl' | cat $(HANDOFF_DIR)/$(VIEW_NAME)_shift_900.sdc - > $(BAD_DIR)/$(VIEW_NAME)_shift_900.sdc
	@for sdc in $(CONSTRAINTS_DIR)/func.sdc $(BAD_DIR)/$(VIEW_NAME)_shift_900.sdc; do \
	    if $(call sdc_alone,$$sdc); then \
	        echo "the stand-alone test did not refuse $$sdc"; exit 1; \
	    else \
	        echo "the stand-alone test refused $$sdc, as it must"; \
	    fi; \
	done
	awk '$$1 == "chain" { chain = $$2 } \
	     chain == 3 && $$1 == "flop" && $$2 == 100 { position = $$2; polarity = $$3; name = $$4; next } \
	     chain == 3 && $$1 == "flop" && $$2 == 101 { print "flop", position, polarity, $$4; $$4 = name } \
	     { print }' $(SCAN_VIEW) > $(BAD_DIR)/$(VIEW_NAME)_scan_chains.txt
	@READ_BACK_SCAN=$(BAD_DIR)/$(VIEW_NAME)_scan_chains.txt READ_BACK_SECTION=$(BAD_DIR)/scan.txt \
	    $(READ_BACK_SCAN_CMD) > $(BAD_DIR)/scan.log 2>&1; \
	if grep '^MISS' $(BAD_DIR)/scan.txt; then \
	    echo "the scan read-back refused two swapped flip-flops, as it must"; \
	else \
	    echo "the scan read-back did not refuse two swapped flip-flops"; exit 1; \
	fi
	awk '$$1 == "spare" && !moved { $$4 = sprintf("%.3f", $$4 + 0.054); moved = 1 } { print }' \
	    $(SPARE_VIEW) > $(BAD_DIR)/$(VIEW_NAME)_spares.txt
	@READ_BACK_SPARES=$(BAD_DIR)/$(VIEW_NAME)_spares.txt READ_BACK_SECTION=$(BAD_DIR)/spares.txt \
	    $(READ_BACK_SPARES_CMD) > $(BAD_DIR)/spares.log 2>&1; \
	if grep '^MISS' $(BAD_DIR)/spares.txt; then \
	    echo "the spare read-back refused a spare moved by one site, as it must"; \
	else \
	    echo "the spare read-back did not refuse a spare moved by one site"; exit 1; \
	fi
	@if grep -q '^MISS' $(READ_BACK_REPORT); then \
	    echo "handoff-check: the read-back found misses"; exit 1; \
	fi
	@echo "handoff-check: every view read back and compared"
ifeq ($(LAYOUT)$(ITS_BUILD),its$(BUILD)/its)
	$(MAKE) LAYOUT=its_tall handoff-check
endif

# ============================================================================
# The project's own checks on the final layout
# ============================================================================
# Each check runs once on the layout and once on a bad input, which it must
# refuse.

# ---- clock insertion delay and skew of clk at SS --------------------------------------
export CLOCK_LATENCY_LIMIT := 350
export CLOCK_SKEW_LIMIT    := 80
CLOCK_SKEW_TIGHT := 10

CHECK_CLOCK = STAGE_INPUT=$(call stage_db,final) CHECK_SPEF=$(HANDOFF_DIR)/$(VIEW_NAME)_SS.spef \
              $(PNR_CMD) $(FLOW_DIR)/check_clock.tcl

.PHONY: check-clock
check-clock: $(HANDOFF_DIR)/$(VIEW_NAME)_SS.spef
	$(CHECK_CLOCK)
	@if CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_TIGHT) $(CHECK_CLOCK) > $(PNR_DIR)/check_clock_tight.log 2>&1; then \
	    echo "check_clock passed a skew bound of $(CLOCK_SKEW_TIGHT) ps"; exit 1; \
	else \
	    grep MISS $(PNR_DIR)/check_clock_tight.log; echo "check_clock refused a skew bound of $(CLOCK_SKEW_TIGHT) ps, as it must"; \
	fi

# ---- clock trunk wire by layer ----------------------------------------------------------
CHECK_TRUNK = CHECK_DEF=$(FINAL_DEF) $(PNR_CMD) $(FLOW_DIR)/check_trunk.tcl

$(TRUNK_REPORT): $(FINAL_DEF) $(FLOW_DIR)/check_trunk.tcl $(FLOW_DIR)/clock_tree.tcl | $(HANDOFF_DIR)
	TRUNK_REPORT=$@.new $(CHECK_TRUNK)
	mv $@.new $@

# The check must refuse M5 wire against trunk layers M6 to M7, and a copy
# of the layout with a 20 um M4 wire that starts at a tree buffer's pin.
TRUNK_BAD_DEF := $(PNR_DIR)/trunk_bad.def

$(TRUNK_BAD_DEF): $(FINAL_DEF) $(FLOW_DIR)/trunk_bad.tcl $(FLOW_DIR)/clock_tree.tcl
	CHECK_DEF=$(FINAL_DEF) TRUNK_BAD_DEF=$@.new $(PNR_CMD) -log $(PNR_DIR)/trunk_bad.log $(FLOW_DIR)/trunk_bad.tcl
	mv $@.new $@

.PHONY: check-trunk
check-trunk: $(TRUNK_REPORT) $(TRUNK_BAD_DEF)
	@if CLOCK_TRUNK_LAYERS=M6-M7 TRUNK_REPORT=$(PNR_DIR)/check_trunk_m6.txt $(CHECK_TRUNK) \
	    > $(PNR_DIR)/check_trunk_m6.log 2>&1; then \
	    echo "check_trunk passed M5 wire against trunk layers M6 to M7"; exit 1; \
	else \
	    tail -1 $(PNR_DIR)/check_trunk_m6.log; echo "check_trunk refused M5 wire against trunk layers M6 to M7, as it must"; \
	fi
	@if CHECK_DEF=$(TRUNK_BAD_DEF) TRUNK_REPORT=$(PNR_DIR)/check_trunk_bad.txt $(PNR_CMD) $(FLOW_DIR)/check_trunk.tcl \
	    > $(PNR_DIR)/check_trunk_bad.log 2>&1; then \
	    echo "check_trunk passed a 20 um M4 wire that starts at a pin"; exit 1; \
	else \
	    grep -m1 'trunk_bad' $(PNR_DIR)/trunk_bad.log; grep -m1 ' 20\.[0-9]* um on M4 ' $(PNR_DIR)/check_trunk_bad.txt; \
	    tail -1 $(PNR_DIR)/check_trunk_bad.log; echo "check_trunk refused a 20 um M4 wire that starts at a pin, as it must"; \
	fi

# ---- threshold mix, aging derate, utilization, cell count -------------------------------
export SLVT_LIMIT_PCT              := 32
export PLANNED_CELLS               := 35500
export PLANNED_CELLS_TOLERANCE_PCT := 10
CELLS_FIRST_ESTIMATE               := 50000
export OCV_DERATE                  := 0.05
export AGING_DERATE                := 0.04

CHECK_CELLS = STAGE_INPUT=$(call stage_db,final) CHECK_FLOORPLAN_FIGURES=$(CHECK_FIGURES) \
              $(PNR_CMD) $(FLOW_DIR)/check_cells.tcl

.PHONY: check-cells
check-cells: $(call stage_db,final)
	$(CHECK_CELLS)
	@SIGNOFF_ROLE=fast $(CHECK_CELLS) > $(PNR_DIR)/check_cells_fast.log 2>&1; \
	if grep 'MISS: late cell derate' $(PNR_DIR)/check_cells_fast.log; then \
	    echo "check_cells refused the fast corner's derate, as it must"; \
	else \
	    echo "check_cells passed the fast corner's derate"; exit 1; \
	fi
	@PLANNED_CELLS=$(CELLS_FIRST_ESTIMATE) $(CHECK_CELLS) > $(PNR_DIR)/check_cells_estimate.log 2>&1; \
	if grep 'MISS: placed cells' $(PNR_DIR)/check_cells_estimate.log; then \
	    echo "check_cells refused the first estimate of $(CELLS_FIRST_ESTIMATE) cells, as it must"; \
	else \
	    echo "check_cells passed the first estimate of $(CELLS_FIRST_ESTIMATE) cells"; exit 1; \
	fi

.PHONY: checks
checks: check-clock check-trunk check-cells

# ---- hold buffers by the pins they lead to ------------------------------------------
HOLD_REPORT := $(PNR_DIR)/reports/hold_buffers.txt

.PHONY: hold-buffers
# The count is held to the project's own bounds, and must miss bounds of
# ten buffers and of one on scan links.
export HOLD_BUFFER_LIMIT := 1500
export HOLD_SCAN_LIMIT   := 300
HOLD_BUFFERS = STAGE_INPUT=$(call stage_db,final) HOLD_REPORT=$(1) $(PNR_CMD) $(FLOW_DIR)/hold_buffers.tcl

hold-buffers: $(call stage_db,final)
	$(call HOLD_BUFFERS,$(HOLD_REPORT))
	cat $(HOLD_REPORT)
	@if HOLD_BUFFER_LIMIT=10 HOLD_SCAN_LIMIT=1 $(call HOLD_BUFFERS,$(HOLD_REPORT).tight) > $(PNR_DIR)/hold_buffers_tight.log 2>&1; then \
	    echo "hold_buffers passed bounds of 10 and 1"; exit 1; \
	else \
	    grep MISS $(PNR_DIR)/hold_buffers_tight.log; echo "hold_buffers refused bounds of 10 and 1, as it must"; \
	fi

# ---- equivalence of the routed netlist with the RTL -----------------------------
# The scan chains are stitched again after the tree, so the routed netlist
# is proved once more, with scan_en held at 0.
.PHONY: equivalence-routed
equivalence-routed: $(FINAL_NETLIST)
	$(EQ_CMD) $(FINAL_NETLIST) $(ITS_BUILD)/equivalence_routed

# ---- causes of the hold and repair buffers -----------------------------------------
# Listings of the scan links and of every endpoint's slack, estimated at the
# clock tree and global route stages and extracted on the routed design, and
# the placement repair buffers by the nets they drive; hold_causes.py sums
# the listings up.
CAUSES_DIR := $(PNR_DIR)/causes
CAUSES_SLACK = SLACK_PARASITICS=$(2) SLACK_REPORT=$(CAUSES_DIR)/slack_$(1).txt STAGE_INPUT=$(call stage_db,$(1)) \
               $(PNR_CMD) $(FLOW_DIR)/endpoint_slack.tcl > $(CAUSES_DIR)/slack_$(1).log 2>&1

.PHONY: hold-causes
hold-causes: $(call stage_db,final)
	mkdir -p $(CAUSES_DIR)
	SCAN_LINKS_REPORT=$(CAUSES_DIR)/scan_links.txt STAGE_INPUT=$(call stage_db,final) \
	    $(PNR_CMD) $(FLOW_DIR)/scan_links.tcl > $(CAUSES_DIR)/scan_links.log 2>&1
	$(call CAUSES_SLACK,cts,placement)
	$(call CAUSES_SLACK,grt,global_routing)
	$(call CAUSES_SLACK,route,extracted)
	REPAIR_BUFFERS_REPORT=$(CAUSES_DIR)/repair_buffers.txt STAGE_INPUT=$(call stage_db,repair) \
	    $(PNR_CMD) $(FLOW_DIR)/repair_buffers.tcl > $(CAUSES_DIR)/repair_buffers.log 2>&1
	python3 $(FLOW_DIR)/hold_causes.py $(CAUSES_DIR)/scan_links.txt $(CAUSES_DIR)/slack_cts.txt \
	    $(CAUSES_DIR)/slack_grt.txt $(CAUSES_DIR)/slack_route.txt > $(CAUSES_DIR)/hold_causes.txt
	cat $(CAUSES_DIR)/hold_causes.txt $(CAUSES_DIR)/repair_buffers.txt

# ---- picture of the routed design ----------------------------------------------------------
ROUTED_PICTURE ?= doc/figures/its_routed.png

.PHONY: picture-routed
picture-routed: $(FINAL_DEF)
	mkdir -p $(dir $(ROUTED_PICTURE))
	PICTURE_DEF=$(FINAL_DEF) PICTURE_FILE=$(ROUTED_PICTURE) $(PICTURE_CMD) $(FLOW_DIR)/picture_routed.tcl

# ---- picture of the spare clusters -------------------------------------------------------
SPARES_PICTURE ?= doc/figures/its_spares.png

.PHONY: picture-spares
picture-spares: $(FINAL_DEF)
	mkdir -p $(dir $(SPARES_PICTURE))
	PICTURE_DEF=$(FINAL_DEF) PICTURE_FILE=$(SPARES_PICTURE) $(PICTURE_CMD) $(FLOW_DIR)/picture_spares.tcl

# ---- the rebuilt layout against a release's files ---------------------------------------
# make compare-release RELEASE_FILES=FOLDER, a folder that holds a release's
# its.def, its.v and its.gds. DEF and netlist must be the same bytes. The
# GDS writer puts the time into the header, so the GDS is compared by
# content, and the comparison must refuse a copy with one shape moved.
COMPARE_DIR := $(ITS_BUILD)/compare

.PHONY: compare-release
compare-release: $(FINAL_GDS)
	@test -n "$(RELEASE_FILES)" || { echo "compare-release: RELEASE_FILES is not set"; exit 1; }
	mkdir -p $(COMPARE_DIR)
	cmp $(FINAL_DEF) $(RELEASE_FILES)/$(TOP).def
	cmp $(FINAL_NETLIST) $(RELEASE_FILES)/$(TOP).v
	$(GDS_CMD) $(FLOW_DIR)/compare_gds.py $(FINAL_GDS) $(RELEASE_FILES)/$(TOP).gds
	$(GDS_CMD) $(FLOW_DIR)/compare_gds.py --move-one $(FINAL_GDS) $(COMPARE_DIR)/moved.gds
	@if $(GDS_CMD) $(FLOW_DIR)/compare_gds.py $(COMPARE_DIR)/moved.gds $(RELEASE_FILES)/$(TOP).gds > $(COMPARE_DIR)/moved.log; then \
	    echo "compare_gds passed a GDS with one shape moved"; exit 1; \
	else \
	    tail -1 $(COMPARE_DIR)/moved.log; echo "compare_gds refused a GDS with one shape moved, as it must"; \
	fi
	@echo "compare-release: DEF and netlist are the same bytes, the GDS the same content"

# ============================================================================
# Sign-off from a clean checkout
# ============================================================================
# The committed design is cloned into the build folder, built to GDS and its
# views there, and checked by the sign-off command in the configuration of
# each speed grade and by the project's own checks. A metal-only fix in eco/ (flow/metal_eco.mk) is then built on that
# release database and signed off in the same way.
CLEAN_DIR := $(BUILD)/clean

.PHONY: signoff signoff-here
# SIGNOFF_RECORD=--record writes the run's figures to runs/signoff.csv of the
# clone, which is copied back for a commit.
SIGNOFF_RECORD ?=

signoff:
	rm -rf $(CLEAN_DIR)
	git clone -q . $(CLEAN_DIR)
	status=0; \
	$(MAKE) -C $(CLEAN_DIR) BUILD=build SIGNOFF_RECORD=$(SIGNOFF_RECORD) SIGNOFF_RELEASE=$(SIGNOFF_RELEASE) signoff-here || status=1; \
	if [ -n "$(ECO_CHANGES)" ]; then \
	    $(MAKE) -C $(CLEAN_DIR) BUILD=build SIGNOFF_RECORD=$(SIGNOFF_RECORD) eco-signoff-here || status=1; \
	fi; \
	if [ -n "$(SIGNOFF_RECORD)" ]; then cp $(CLEAN_DIR)/runs/signoff.csv runs/signoff.csv || status=1; fi; \
	exit $$status

# The main outline is signed off at both grades and the tall outline at
# 900 MHz, one configuration after the other, and the project's checks of
# both outlines run whatever the sign-off command finds. SIGNOFF_RECORD
# and SIGNOFF_RELEASE=--release reach every configuration. Sign-off refuses
# the two together, so a release records its figures in one run, commits
# them, and runs its release bars in a second.
SIGNOFF_RELEASE ?=
OWN_CHECKS      := check-floorplan check-spares-routed checks scan-shift-routed equivalence-routed hold-buffers
OWN_CHECKS_MAIN := $(OWN_CHECKS) reset-x handoff-check
OWN_CHECKS_TALL := $(OWN_CHECKS) reset-x-routed

signoff-here: handoff
	status=0; \
	$(SIGNOFF) run signoff/its.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) $(SIGNOFF_RELEASE) --out $(BUILD)/signoff/its || status=1; \
	$(SIGNOFF) run signoff/its_900.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) $(SIGNOFF_RELEASE) --out $(BUILD)/signoff/its_900 || status=1; \
	$(SIGNOFF) run signoff/its_tall.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) $(SIGNOFF_RELEASE) --out $(BUILD)/signoff/its_tall || status=1; \
	$(MAKE) -k $(OWN_CHECKS_MAIN) || status=1; \
	$(MAKE) -k LAYOUT=its_tall $(OWN_CHECKS_TALL) || status=1; \
	exit $$status
