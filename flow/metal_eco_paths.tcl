# ============================================================================
# metal_eco_paths.tcl : timing of the paths through the used spares
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
set ::clock_tree_built 1
read_scene_constraints

extract_parasitics -for_timing -ext_model_file [setting PLATFORM_DIR]/rcx_patterns.rules

# ---- worst path through each spare -------------------------------------------
# Setup in the slow scene, with the aging derate, and hold in the fast one.
set used {}
set source_file [open [setting ECO_SPARES_USED]]
foreach name [split [string trim [read $source_file]] \n] {
    lappend used $name
}
close $source_file

set out [open [setting ECO_PATHS_REPORT] w]
puts $out [format "%-22s %-10s %12s %12s" spare output "setup_ps" "hold_ps"]
foreach name $used {
    set inst [$block findInst $name]
    set output [lindex [lmap iterm [$inst getITerms] {
        expr {[$iterm isOutputSignal] ? [[$iterm getMTerm] getName] : [continue]}
    }] 0]
    set pin [get_pins $name/$output]
    set setup [find_timing_paths -through $pin -path_delay max -scenes slow -group_path_count 1]
    set hold  [find_timing_paths -through $pin -path_delay min -scenes fast -group_path_count 1]
    if {![llength $setup] || ![llength $hold]} {
        puts $out "MISS: no timed path through $name/$output"
        continue
    }
    puts $out [format "%-22s %-10s %12s %12s" $name $output \
        [sta::format_time [[lindex $setup 0] slack] 1] [sta::format_time [[lindex $hold 0] slack] 1]]
}
puts $out ""
foreach name $used {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set pin [get_pins $name/[[$iterm getMTerm] getName]]
        }
    }
    puts $out "# worst setup path through $name, slow scene"
    with_output_to_variable text {report_checks -through $pin -path_delay max -scenes slow}
    puts $out $text
    puts $out "# worst hold path through $name, fast scene"
    with_output_to_variable text {report_checks -through $pin -path_delay min -scenes fast}
    puts $out $text
}
close $out
puts [read [open [setting ECO_PATHS_REPORT]]]
