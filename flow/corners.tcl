# ============================================================================
# corners.tcl : slow and fast timing scenes of the later stages
# ============================================================================

# The slow libraries come with the design; the fast ones are read beside
# them, and each scene times the design with its own.
foreach lib [setting FAST_LIBS] {
    read_liberty $lib
}

# Each scene reads the functional constraints in a mode of its own, with
# its corner's role, so that the aging derate applies at the slow corner
# only. The scenes exist before the constraints are read, because the port
# budgets look up the clock arrival in every scene.
set ::corner_scenes {slow fast}

foreach scene $::corner_scenes {
    set_mode func_$scene
}
define_scene slow -mode func_slow -liberty [concat [setting SLOW_LIBS] [setting MACRO_LIBS]]
define_scene fast -mode func_fast -liberty [concat [setting FAST_LIBS] [setting MACRO_LIBS]]

proc read_scene_constraints {} {
    foreach scene $::corner_scenes {
        set ::SIGNOFF_ROLE $scene
        read_sdc -mode func_$scene [setting FUNC_SDC]
    }
    set_mode func_slow
}

# ---- electrical repair ---------------------------------------------------------
# The scan enable and test mode are held constant by case analysis, and the
# timer then gives their nets no slew, so their buffer trees would miss the
# repair that sign-off's slew check asks for. They are freed in both scenes
# for the repair and held at their functional value after it.
proc repair_electrical {} {
    set controls [get_ports {scan_en scan_mode}]
    foreach scene $::corner_scenes {
        set_mode func_$scene
        unset_case_analysis $controls
    }
    repair_design
    foreach scene $::corner_scenes {
        set_mode func_$scene
        set_case_analysis 0 $controls
    }
    set_mode func_slow
}

# ---- slack of one scene ------------------------------------------------------
proc scene_slack {scene side} {
    set paths [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        return "none"
    }
    return [sta::format_time [[lindex $paths 0] slack] 1]
}

proc scene_tns {scene side} {
    set total 0.0
    foreach path [find_timing_paths -path_delay $side -scenes $scene -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
        set total [expr {$total + [$path slack]}]
    }
    return [sta::format_time $total 1]
}

# ---- timing summary ----------------------------------------------------------
# Worst and total negative slack of setup and hold in each scene, one line
# each, for the stage's report and the log.
proc report_scene_slack {stage file} {
    set out [open $file w]
    foreach scene $::corner_scenes {
        foreach side {max min} check {setup hold} {
            puts $out [format "%-8s %-5s %-5s wns %9s ps  tns %11s ps" $stage $scene $check \
                [scene_slack $scene $side] [scene_tns $scene $side]]
        }
    }
    close $out
    puts [read [open $file]]
}
