# ============================================================================
# taps.tcl : well taps and row ends
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

# Taps also end each row, so that every row piece beside a macro is tapped.
set tap_cell [setting TAP_CELL]
set halo_x   [setting MACRO_HALO_X]
set halo_y   [setting MACRO_HALO_Y]
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell \
    -distance [setting TAP_DISTANCE] -halo_width_x $halo_x -halo_width_y $halo_y

save_stage
