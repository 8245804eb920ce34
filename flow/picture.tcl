# ============================================================================
# picture.tcl : image of the placed design
# ============================================================================

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Supply straps and the upper layers would hide the cells.
set hidden {}
foreach layer {M5 M6 M7 M8 M9 V4 V5 V6 V7 V8} {
    lappend hidden -display_option [list Layers/$layer false]
}
save_image -width 1600 {*}$hidden $::env(PICTURE_FILE)
