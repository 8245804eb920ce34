# ============================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# ============================================================================

source [file join [file dirname [info script]] checks.tcl]

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "setting $name is not set"
    }
    return $::env($name)
}

read_lef [setting TECH_LEF]
foreach lef [concat [setting CELL_LEFS] [setting MACRO_LEFS]] {
    read_lef $lef
}
read_def [setting CHECK_DEF]
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ---- utilization at the floorplan --------------------------------------------
# Synthesized cells and macros over the placed core, against the setting.
set figures {}
set channel [open [setting CHECK_FLOORPLAN_FIGURES]]
foreach {name value} [read $channel] {
    dict set figures $name $value
}
close $channel
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set used [expr {[dict get $figures cell_area_um2] + [dict get $figures macro_area_um2]}]
set utilization [expr {100.0 * $used / $core_area}]
if {abs($utilization - [setting CORE_UTILIZATION]) > 0.5} {
    flow_miss [format "utilization at the floorplan %.2f%%, set to %s%%" $utilization [setting CORE_UTILIZATION]]
}

# ---- outline -----------------------------------------------------------------
# The die and core are the fixed ones of the settings, to the database unit.
set die [$block getDieArea]
foreach {name box} [list DIE $die CORE $core] {
    set width  [expr {double([$box dx]) / $dbu}]
    set height [expr {double([$box dy]) / $dbu}]
    if {abs($width - [setting ${name}_WIDTH]) > 0.0005 || abs($height - [setting ${name}_HEIGHT]) > 0.0005} {
        flow_miss [format "%s %.3f x %.3f um, set to %s x %s um" [string tolower $name] $width $height \
            [setting ${name}_WIDTH] [setting ${name}_HEIGHT]]
    }
}
set aspect [expr {double([$die dx]) / [$die dy]}]
if {abs($aspect - [setting CORE_ASPECT]) > 0.001} {
    flow_miss [format "outline %.4f:1 (width to height), set to %s:1" $aspect [setting CORE_ASPECT]]
}

# ---- macros, pins and chains -------------------------------------------------
check_macros [setting MACRO_KEEP_OUT]
check_pins [setting PIN_ORDER]
if {[setting CHECK_SCAN]} {
    check_chains [setting SCAN_CHAINS_CLK] [setting SCAN_CHAINS_PCLK]
}

# ---- layers ------------------------------------------------------------------
# Signals and clocks route on M1 to M7 by the settings, signal pins lie on
# them too, and the supply pins are M8 and M9 straps.
set routing {M1 M2 M3 M4 M5 M6 M7}
foreach name {SIGNAL_LAYERS CLOCK_LAYERS} {
    foreach layer [split [setting $name] -] {
        if {$layer ni $routing} {
            flow_miss "$name reaches $layer, outside M1 to M7"
        }
    }
}
foreach bterm [$block getBTerms] {
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$supply && $layer ni {M8 M9}} {
                flow_miss "supply pin [$bterm getName] has a shape on $layer"
            }
            if {!$supply && $layer ni $routing} {
                flow_miss "signal pin [$bterm getName] lies on $layer"
            }
        }
    }
}
foreach net {VDD VSS} {
    set layers {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach shape [$swire getWires] {
            if {![$shape isVia]} {
                dict set layers [[$shape getTechLayer] getName] 1
            }
        }
    }
    foreach layer {M1 M2 M5 M6 M7 M8 M9} {
        if {![dict exists $layers $layer]} {
            flow_miss "supply net $net has no straps on $layer"
        }
    }
}

if {$::flow_misses} {
    puts "check_floorplan: $::flow_misses rule(s) missed"
    exit 1
}
puts "check_floorplan: every rule met"
