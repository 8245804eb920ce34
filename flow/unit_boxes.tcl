# ============================================================================
# unit_boxes.tcl : placed boxes of macros and registers by unit
# ============================================================================

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

proc box_um {rect} {
    set corners {}
    foreach value [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] {
        lappend corners [format %.3f [expr {double($value) / $::dbu}]]
    }
    return [join $corners]
}

set listing [open $::env(UNIT_BOXES) w]
puts $listing "die [box_um [$block getDieArea]] core [box_um [$block getCoreArea]]"

# ---- macros --------------------------------------------------------------------
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        puts $listing "macro [$inst getName] [box_um [$inst getBBox]]"
    }
}

# ---- standard cells --------------------------------------------------------------
# Registers keep the unit instance as the first part of their name, while
# synthesis leaves the combinational cells flat, so only registers and
# spares are given a unit.
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
        continue
    }
    set name [string map {\\ {}} [$inst getName]]
    if {[string match spare_* $name]} {
        set unit spare
    } elseif {[$master isSequential]} {
        set unit [lindex [split $name .] 0]
    } else {
        set unit logic
    }
    puts $listing "cell $unit [box_um [$inst getBBox]]"
}
close $listing
