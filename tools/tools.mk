# ============================================================================
# tools.mk : tool commands of the flow
# ============================================================================

# ---- programs ----------------------------------------------------------------
GATESYN  ?= gatesyn
LAYPNR   ?= laypnr
EQCHECK  ?= eqcheck
POPPY    ?= poppy
OPENROAD ?= openroad

TOOL_THREADS ?= 8

# ---- synthesis ---------------------------------------------------------------
SYNTH_CMD = $(GATESYN) tools/synth.tcl
SYNTH_EFFORT ?= high
SYNTH_THREADS = $(TOOL_THREADS)
UNIT_SIZES_CMD = $(GATESYN) tools/unit_sizes.tcl

# ---- place and route ---------------------------------------------------------
# One stage script a run; the stage reads its settings from the environment.
PNR_CMD = $(LAYPNR) -threads $(TOOL_THREADS) -no_init -no_splash -exit

# The router's own command for the layers of single nets.
export NET_LAYERS_HOOK := tools/net_layers.tcl

# ---- equivalence -------------------------------------------------------------
EQ_CMD = tools/eqcheck.sh
export EQ_THREADS  = $(TOOL_THREADS)
export EQ_BUDGET_S = 900

# ---- pictures ----------------------------------------------------------------
PICTURE_CMD = QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit

# ---- GDS ---------------------------------------------------------------------
# KLayout's Python module streams the final DEF with the kit's cell layouts.
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
GDS_CMD = $(KLAYOUT_PYTHON)

# ---- simulation --------------------------------------------------------------
-include tools/sim.mk

# ---- the tools answer --------------------------------------------------------
.PHONY: tools-check
tools-check:
	@$(GATESYN) --version
	@$(LAYPNR) -version
	@$(EQCHECK) --version
	@$(POPPY) --version
