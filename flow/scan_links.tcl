# ============================================================================
# scan_links.tcl : scan links by clock gate, leaf buffer and hold buffers
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] checks.tcl]
set ::clock_tree_built 1
read_scene_constraints

# ---- parasitics ----------------------------------------------------------------
extract_parasitics -for_timing -ext_model_file [setting PLATFORM_DIR]/rcx_patterns.rules

# ---- clock of a register ------------------------------------------------------
# The leaf is the cell that drives the register's clock pin; the gate is
# the first clock gate above it, or none.
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc clock_place {inst} {
    set net  [[$inst findITerm CLK] getNet]
    set leaf [net_driver $net]
    set gate none
    set cell $leaf
    while {$cell ne ""} {
        set master [[$cell getMaster] getName]
        if {[string match ICG* $master]} {
            set gate [$cell getName]
            break
        }
        set input [expr {[string match ICG* $master] ? "CLK" : "A"}]
        set iterm [$cell findITerm $input]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} break
        set cell [net_driver [$iterm getNet]]
    }
    return [list [expr {$leaf eq "" ? "port" : [$leaf getName]}] $gate]
}

# ---- launching register of a scan input ----------------------------------------
# Back from SI through repeaters to a register's QN, counting the hold
# buffers on the way.
proc scan_source {iterm} {
    set holds 0
    set others 0
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return [list "" $holds $others]
        }
        if {[llength [$net getBTerms]]} {
            return [list port $holds $others]
        }
        set driver [net_driver $net]
        if {$driver eq ""} {
            return [list "" $holds $others]
        }
        set master [[$driver getMaster] getName]
        if {[string match SDFH* $master]} {
            return [list $driver $holds $others]
        }
        if {[string match hold* [$driver getName]]} {
            incr holds
        } else {
            incr others
        }
        set iterm [$driver findITerm A]
        if {$iterm eq "NULL"} {
            return [list "" $holds $others]
        }
    }
}

# ---- links -----------------------------------------------------------------------
# Arrivals are the early rising edges at the fast corner; the difference is
# capture minus launch. The hold check itself takes the capture clock late
# and gives back the pessimism of the common part of the tree; its
# difference is that capture time minus the early launch.
set out [open [setting SCAN_LINKS_REPORT] w]
puts $out "# launch capture same_leaf same_gate hold_buffers other_buffers launch_ps capture_ps difference_ps check_difference_ps si_slack_ps"
set links 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [is_spare $inst]} continue
    lassign [scan_source [$inst findITerm SI]] source holds others
    if {$source eq "port"} continue
    if {$source eq ""} {
        error "[$inst getName]/SI reaches no register"
    }
    lassign [clock_place $source] launch_leaf launch_gate
    lassign [clock_place $inst] capture_leaf capture_gate
    set launch  [get_property [get_pins [$source getName]/CLK] arrival_min_rise]
    set capture [get_property [get_pins [$inst getName]/CLK] arrival_min_rise]
    set end     [lindex [find_timing_paths -to [get_pins [$inst getName]/SI] -path_delay min -scenes fast] 0]
    set check   [expr {([$end target_clk_arrival] + [$end check_crpr]) * 1e12}]
    set slack   [expr {[$end slack] * 1e12}]
    puts $out [format "%s %s %d %d %d %d %.2f %.2f %.2f %.2f %.2f" [$source getName] [$inst getName] \
        [expr {$launch_leaf eq $capture_leaf}] [expr {$launch_gate eq $capture_gate}] \
        $holds $others $launch $capture [expr {$capture - $launch}] [expr {$check - $launch}] $slack]
    incr links
}
close $out
if {$links == 0} {
    error "no scan link found"
}
puts "scan_links: $links links written"
