# ============================================================================
# picture_routed.tcl : image of the routed design
# ============================================================================

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The M8 and M9 supply straps would hide the signal routes below them.
set hidden {}
foreach layer {M8 M9 V7 V8} {
    lappend hidden -display_option [list Layers/$layer false]
}
save_image -width 1600 {*}$hidden $::env(PICTURE_FILE)
