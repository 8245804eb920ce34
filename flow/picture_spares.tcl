# ============================================================================
# picture_spares.tcl : image of the spare clusters among the macros
# ============================================================================

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Only the macros and the spares are kept in this session, and the routing
# and supply layers are hidden, so that the clusters stand out.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && ![string match spare_* [$inst getName]]} {
        odb::dbInst_destroy $inst
    }
}
set hidden {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V0 V1 V2 V3 V4 V5 V6 V7 V8} {
    lappend hidden -display_option [list Layers/$layer false]
}
save_image -width 1200 {*}$hidden $::env(PICTURE_FILE)
