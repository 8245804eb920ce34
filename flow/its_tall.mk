# ============================================================================
# its_tall.mk : layout settings of the tall outline
# ============================================================================

# The tall outline lays out the main outline's netlist in a slot of the
# second die. It takes the main settings and changes what its outline,
# grade and data flow need.
include $(FLOW_DIR)/its.mk

# ---- timing view of the flow ---------------------------------------------------
# The layout is timed at the 900 MHz grade, the only one it ships in. The
# netlist keeps the synthesis constraints of the main outline.
FUNC_SDC    := $(CONSTRAINTS_DIR)/func_900.sdc
LIMITS_FILE := signoff/its_tall.limits.toml

# ---- floorplan -------------------------------------------------------------------
# Core of 80 row groups, 2106 sites wide, for 53% at the floorplan; the
# aspect is the die's width over its height.
export CORE_ASPECT      := 0.6667
export DIE_WIDTH        := 118.044
export DIE_HEIGHT       := 177.12
export CORE_WIDTH       := 113.724
export CORE_HEIGHT      := 172.8
export COMMAND_X        := 36
export REPLAY_X         := 14.256
export REPLAY_Y         := 30
export CACHE_BACK_STRIP := 3
# Gap between the stack and the row, wider than a keep-out and both halos
# (15.12 um), since below M6 it carries every wire from the channel to the
# east (plan section 19).
export CACHE_STACK_GAP  := 20.52
export PIN_ORDER        := $(FLOW_DIR)/its_tall.pins
STAGE_SCRIPT_floorplan  := $(FLOW_DIR)/floorplan_tall.tcl
FLOORPLAN_SETTINGS      := COMMAND_X REPLAY_X REPLAY_Y CACHE_BACK_STRIP CACHE_STACK_GAP

# ---- power grid ------------------------------------------------------------------
# The supply pins are the vertical M9 straps. At 7.2 um the 118 um wide die
# keeps the main die's 16 for each net; at 10.8 it had 10 and 11.
export PDN_M9_PITCH := 7.2

# ---- spare cells -----------------------------------------------------------------
# Reach from the outline's own slack by the sum of plan section 13.3: 180 ps
# of setup slack on the routed layout leaves 50 um each way, in the core and
# at the macro row.
export SPARE_BOUND         := 50
export SPARE_CHANNEL_BOUND := 50

# ---- speed grades ------------------------------------------------------------------
GRADES      := 900
BUILT_GRADE := 900

# ---- pictures ----------------------------------------------------------------------
PICTURE_FILE   := doc/figures/its_tall_placed.png
ROUTED_PICTURE := doc/figures/its_tall_routed.png
SPARES_PICTURE := doc/figures/its_tall_spares.png
