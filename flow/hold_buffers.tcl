# ============================================================================
# hold_buffers.tcl : where the hold buffers of the routed block sit
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

# ---- endpoints behind each hold buffer -----------------------------------------
# A hold buffer's output is followed through further hold buffers to the pins
# that it finally drives. Each buffer is counted once, under the kind of the
# first pin found.
proc is_hold {inst} {
    string match hold* [$inst getName]
}

proc end_kind {iterm} {
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    set pin    [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
        return macro_input
    }
    if {[string match SDFH* [$master getName]]} {
        switch $pin {
            SI      { return scan_in }
            D       { return flop_data }
            SE      { return scan_enable }
            default { return flop_other }
        }
    }
    if {[string match DFF* [$master getName]]} {
        return flop_data
    }
    return logic
}

proc buffer_kinds {inst} {
    set kinds {}
    set output [$inst findITerm Y]
    set net [$output getNet]
    foreach iterm [$net getITerms] {
        if {$iterm eq $output || ![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[is_hold $load]} {
            lappend kinds {*}[buffer_kinds $load]
        } else {
            lappend kinds [end_kind $iterm]
        }
    }
    foreach bterm [$net getBTerms] {
        lappend kinds output_port
    }
    return $kinds
}

set counts  [dict create]
set masters [dict create]
set total   0
set scan    0
foreach inst [$block getInsts] {
    if {![is_hold $inst]} continue
    incr total
    set kinds [lsort -unique [buffer_kinds $inst]]
    if {[llength $kinds] == 0} {
        error "hold buffer [$inst getName] drives nothing"
    }
    dict incr counts [join $kinds +]
    if {"scan_in" in $kinds} {
        incr scan
    }
    dict incr masters [[$inst getMaster] getName]
}

if {$total == 0} {
    error "no hold buffer found in [setting STAGE_INPUT]"
}

# ---- report ----------------------------------------------------------------------
set out [open [setting HOLD_REPORT] w]
puts $out [format "%-32s %6d" "hold buffers" $total]
puts $out ""
puts $out "by the pins they lead to"
foreach kind [lsort [dict keys $counts]] {
    puts $out [format "  %-30s %6d  %5.1f%%" $kind [dict get $counts $kind] [expr {100.0 * [dict get $counts $kind] / $total}]]
}
puts $out ""
puts $out "by cell"
foreach master [lsort [dict keys $masters]] {
    puts $out [format "  %-30s %6d" $master [dict get $masters $master]]
}
puts $out ""
puts $out [format "%-32s %6d  limit %s" "hold buffers" $total [setting HOLD_BUFFER_LIMIT]]
puts $out [format "%-32s %6d  limit %s" "on scan links" $scan [setting HOLD_SCAN_LIMIT]]
close $out

# ---- limits --------------------------------------------------------------------
set misses 0
if {$total > [setting HOLD_BUFFER_LIMIT]} {
    puts "MISS: $total hold buffers, over [setting HOLD_BUFFER_LIMIT]"
    incr misses
}
if {$scan > [setting HOLD_SCAN_LIMIT]} {
    puts "MISS: $scan hold buffers on scan links, over [setting HOLD_SCAN_LIMIT]"
    incr misses
}
if {$misses} {
    exit 1
}
puts "hold_buffers: $total hold buffers, $scan on scan links, within the limits"
