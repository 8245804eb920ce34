# ============================================================================
# global_place.tcl : timing-driven global placement
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
read_constraints

set_routing_layers -signal [setting SIGNAL_LAYERS] -clock [setting CLOCK_LAYERS]
global_placement -timing_driven -density [setting PLACE_DENSITY] -pad_left 1 -pad_right 1

save_stage
