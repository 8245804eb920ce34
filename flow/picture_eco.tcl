# ============================================================================
# picture_eco.tcl : image of the ECO's wires and spares
# ============================================================================

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Only the ECO's nets keep their wires, and only the spares used and the
# cells whose pins the ECO moved stay placed, on the area that they span.
set block [ord::get_db_block]
set nets {}
set source_file [open $::env(ECO_NETS)]
foreach name [split [string trim [read $source_file]] \n] {
    dict set nets $name 1
}
close $source_file
set keep {}
foreach name [dict keys $nets] {
    foreach iterm [[$block findNet $name] getITerms] {
        dict set keep [[$iterm getInst] getName] 1
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        $net destroySWires
    } elseif {![dict exists $nets [$net getName]] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![[$inst getMaster] isBlock] && ![dict exists $keep $name] && ![string match spare_* $name]} {
        odb::dbInst_destroy $inst
    }
}
set hidden {}
foreach layer {M1 V0 M8 M9 V7 V8} {
    lappend hidden -display_option [list Layers/$layer false]
}
save_image -width 1200 -area {78 20 132 48} {*}$hidden $::env(PICTURE_FILE)
