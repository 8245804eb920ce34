# ============================================================================
# common.tcl : kit, design and constraints of every layout stage
# ============================================================================

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "flow setting $name is not set"
    }
    return $::env($name)
}

# ---- kit ---------------------------------------------------------------------
read_lef [setting TECH_LEF]
foreach lef [concat [setting CELL_LEFS] [setting MACRO_LEFS]] {
    read_lef $lef
}
foreach lib [concat [setting SLOW_LIBS] [setting MACRO_LIBS]] {
    read_liberty $lib
}

# ---- design ------------------------------------------------------------------
set stage_input [setting STAGE_INPUT]
if {[file extension $stage_input] eq ".odb"} {
    read_db $stage_input
} else {
    read_verilog $stage_input
    link_design [setting TOP]
}

source [setting PLATFORM_DIR]/setRC.tcl

# Stages that time read the constraints; a constraint that matches nothing
# stops the stage.
proc read_constraints {} {
    read_sdc [setting FUNC_SDC]
}

# ---- cells kept out of repair --------------------------------------------------
set_dont_use [setting PNR_DONT_USE]

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]

proc um {value} {
    return [expr {round($value * $::dbu)}]
}

proc to_um {value} {
    return [expr {double($value) / $::dbu}]
}

# ---- macros by master --------------------------------------------------------
proc macros_of {master} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc all_macros {} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend found $inst
        }
    }
    return $found
}

# ---- stage end ---------------------------------------------------------------
proc save_stage {} {
    write_db [setting STAGE_OUTPUT]
}
