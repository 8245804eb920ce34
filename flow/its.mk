# ============================================================================
# its.mk : layout settings of the main outline
# ============================================================================

# ---- floorplan -------------------------------------------------------------------
export CORE_UTILIZATION := 53
export CORE_ASPECT      := 1.5
export CORE_MARGIN      := 2.16
# Outline of the 900 MHz grade (release 1.3), which the chip's slot keeps.
export DIE_WIDTH        := 177.12
export DIE_HEIGHT       := 118.08
export CORE_WIDTH       := 172.8
export CORE_HEIGHT      := 114.48
export MACRO_KEEP_OUT   := 14
export MACRO_HALO_X     := 0.108
export MACRO_HALO_Y     := 0.54
export REPLAY_OFFSET    := 20
export PIN_ORDER        := $(FLOW_DIR)/its.pins
export PIN_MACRO_MARGIN := 2
export PIN_CENTRE_GAP   := 2

# ---- taps and power grid -------------------------------------------------------
export TAP_CELL     := TAPCELL_ASAP7_75t_L
export TAP_DISTANCE := 25
export PDN_M5_PITCH     := 5.4
export PDN_M6_PITCH     := 5.4
export PDN_TOP_PITCH    := 10.8
export PDN_M9_PITCH     := 10.8
export PDN_MACRO_PITCH  := 2.7
export PDN_REPLAY_PITCH := 1.35
PDN_SETTINGS := PDN_M5_PITCH PDN_M6_PITCH PDN_TOP_PITCH PDN_M9_PITCH PDN_MACRO_PITCH PDN_REPLAY_PITCH MACRO_HALO_X MACRO_HALO_Y

# ---- scan ----------------------------------------------------------------------
export SCAN_CHAINS_CLK  := 15
export SCAN_CHAINS_PCLK := 1

# ---- spare cells ----------------------------------------------------------------
# Mix, lattice and bounds are derived in the plan, section 13.
export SPARE_PITCH           := 20
export SPARE_DENSE_UNITS     := u_cmd_exec u_table_walk u_tracker u_regs
export SPARE_DENSE_REGISTERS := 0
export SPARE_FLAVOUR         := _ASAP7_75t_SL
export SPARE_MIX             := INVx1 2 BUFx2 1 NAND2x1 3 NOR2x1 4 AO21x1 1 OA21x2 1 XOR2x2 5 SDFHx1 1
export SPARE_TIE             := TIELOx1
export SPARE_MACRO_CLEARANCE := 2
export SPARE_EDGE            := 4
export SPARE_TRUNK_WIDTH     := 10
export SPARE_TRUNK_LENGTH    := 40
export SPARE_CLUSTER_WIDTH   := 3.0
export SPARE_CLUSTER_HEIGHT  := 0.81
export SPARE_BOUND           := 42
export SPARE_CHANNEL_BOUND   := 43
# Cells of the largest fix and of two different fixes of plan section 13.1,
# the compare's result registered.
export SPARE_ONE_FIX         := INVx1 3 BUFx2 1 NAND2x1 6 NOR2x1 13 AO21x1 3 OA21x2 2 XOR2x2 20 SDFHx1 1
export SPARE_TWO_FIXES       := INVx1 5 BUFx2 2 NAND2x1 9 NOR2x1 15 AO21x1 4 OA21x2 3 XOR2x2 20 SDFHx1 2
SPARE_SETTINGS := SPARE_PITCH SPARE_DENSE_UNITS SPARE_DENSE_REGISTERS SPARE_FLAVOUR SPARE_MIX SPARE_TIE \
                  SPARE_MACRO_CLEARANCE SPARE_EDGE SPARE_TRUNK_WIDTH SPARE_TRUNK_LENGTH SPARE_CLUSTER_WIDTH \
                  SPARE_CLUSTER_HEIGHT

# ---- placement -----------------------------------------------------------------
# The placer's own repair passes are trials only; the repair stage buffers
# what the placed wires need.
export PLACE_DENSITY     := 0.62
export PLACE_KEEP_REPAIR := 0
export SIGNAL_LAYERS     := M2-M7
export CLOCK_LAYERS      := M4-M7
export PNR_DONT_USE      := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*
export SETUP_MARGIN      := 150

# ---- clock tree ----------------------------------------------------------------
# Margins by stage are derived in the plan, section 7.4, and the earlier
# clock of the two write-heavy macros in section 7.3.
export CLOCK_TRUNK_LAYERS  := M5-M7
# Metal below the trunk layers that lies wholly within this reach around one
# pin of its own net is the way into that pin; the ECO stage routes again any
# trunk net with other wire there, and the trunk check refuses it.
export TRUNK_PIN_REACH     := 0.3
export CTS_MAX_SKEW        := 60
export CTS_SETUP_MARGIN    := 150
export CTS_HOLD_MARGIN     := 8
export MACRO_EARLY_CLOCK   := u_cmd_buf.u_mem u_replay_buf.u_mem
export MACRO_CLOCK_ADVANCE := 30

# ---- global route --------------------------------------------------------------
export ROUTE_ADJUSTMENT   := 0.25
export ROUTE_SETUP_MARGIN := 150
export ROUTE_HOLD_MARGIN  := 5

# ---- ECO on the routed design ----------------------------------------------------
export ECO_SETUP_MARGIN := 5
export ECO_HOLD_MARGIN  := 2

# ---- spare check ---------------------------------------------------------------
export SPARE_CLUSTER_SPREAD := 6

# ---- speed grades ------------------------------------------------------------------
# One layout ships in two grades. It is built with the constraints of the
# 1.1 GHz grade; each grade has its own mode files, sign-off configuration
# and hand-off constraints. The timing views of the 900 MHz grade are
# written beside the shipped ones and compared with them.
GRADES          := 1100 900
BUILT_GRADE     := 1100
