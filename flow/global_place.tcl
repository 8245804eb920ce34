# ============================================================================
# global_place.tcl : timing-driven global placement
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
read_constraints

# The placer's repair passes only guide its net weights: none of their
# buffers is kept below the given overflow when it is 0, and the repair
# stage then adds what the placed wires need.
set_routing_layers -signal [setting SIGNAL_LAYERS] -clock [setting CLOCK_LAYERS]
global_placement -timing_driven -density [setting PLACE_DENSITY] -pad_left 1 -pad_right 1 \
    -keep_resize_below_overflow [setting PLACE_KEEP_REPAIR]

save_stage
