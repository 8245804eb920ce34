# ============================================================================
# views.tcl : timing view and abstract of one corner and grade
# ============================================================================

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "view setting $name is not set"
    }
    return $::env($name)
}

# ---- kit and design at one corner --------------------------------------------
# One corner a session, so that the view gets that corner's delays only.
read_lef [setting TECH_LEF]
foreach lef [concat [setting CELL_LEFS] [setting MACRO_LEFS]] {
    read_lef $lef
}
foreach lib [concat [setting VIEW_LIBS] [setting MACRO_LIBS]] {
    read_liberty $lib
}
read_db [setting VIEW_DB]

# The view constraints are those of one mode without driving cells, which
# the timing model would count into every arc.
set ::SIGNOFF_ROLE     [setting VIEW_ROLE]
set ::clock_tree_built 1
read_sdc [setting VIEW_SDC]

# ---- parasitics --------------------------------------------------------------
# The functional session of each grade extracts each corner into its own
# folder, and the shift session of that grade reads the file that it wrote.
set mode      [setting VIEW_MODE]
set corner    [setting VIEW_CORNER]
set grade     [setting VIEW_GRADE]
set top       [setting TOP]
set stem      [setting VIEW_NAME]
set handoff   [setting HANDOFF_DIR]
set directory [setting VIEW_DIR]
if {$mode eq "func"} {
    extract_parasitics -ext_model_file [setting PLATFORM_DIR]/rcx_patterns.rules
    write_spef $directory/${stem}_$corner.spef
}
read_spef $directory/${stem}_$corner.spef

# ---- timing view -------------------------------------------------------------
# The files carry the outline's name and the cell the design's. The
# functional views keep the names without a mode.
set name [expr {$mode eq "func" ? $corner : "${mode}_$corner"}]
write_timing_model -library_name ${stem}_$name -cell_name $top $directory/${stem}_$name.lib
set timing [setting PNR_DIR]/reports/views_${grade}_${name}_timing.txt
report_checks -path_delay max -format end -group_path_count 5 > $timing
report_checks -path_delay min -format end -group_path_count 5 >> $timing

# ---- abstract and constraints, from the slow functional session --------------
# The timer writes each mode's constraints flat, so that they stand alone,
# with the grade in the file name. The shift mode is read last, into a mode
# of its own, once everything of the functional mode is written. The
# abstract is written once, for both grades.
if {$mode eq "func" && [setting VIEW_ROLE] eq "slow"} {
    if {[setting VIEW_ABSTRACT]} {
        write_abstract_lef -bloat_occupied_layers $handoff/$stem.lef
    }
    write_sdc $handoff/${stem}_func_$grade.sdc

    set_mode shift
    read_sdc -mode shift [setting VIEW_SHIFT_SDC]
    write_sdc $handoff/${stem}_shift_$grade.sdc
}
