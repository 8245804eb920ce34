# ============================================================================
# repair_buffers.tcl : placement repair buffers by the nets they drive
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

# Buffers and inverters that placement and its repair add carry the name
# of the step: rebuffer (the placer's electrical repair), load_slew (the
# repair stage's electrical repair) and remap or plain names (setup repair,
# which rebuilds cones of logic rather than buffering).
proc repair_step {inst} {
    set name [$inst getName]
    foreach step {rebuffer load_slew} {
        if {[string match $step* $name]} {
            return $step
        }
    }
    return ""
}

proc net_driver_pin {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# The original driver above a tree of repair cells, and the tree's loads.
proc tree_root {inst} {
    while {1} {
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return [list "" [$input getNet]]
        }
        set net [$input getNet]
        if {[llength [$net getBTerms]]} {
            return [list "port [[lindex [$net getBTerms] 0] getName]" $net]
        }
        set driver [net_driver_pin $net]
        if {$driver eq ""} {
            return [list "" $net]
        }
        if {[repair_step [$driver getInst]] eq ""} {
            return [list $driver $net]
        }
        set inst [$driver getInst]
    }
}

proc tree_loads {net} {
    set loads 0
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        incr loads [llength [$net getBTerms]]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[repair_step $inst] ne ""} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend nets [$out getNet]
                    }
                }
            } else {
                incr loads
            }
        }
    }
    return $loads
}

proc driver_kind {driver} {
    if {$driver eq ""} {
        return unknown
    }
    if {[string match port* $driver]} {
        return input_port
    }
    set master [[$driver getInst] getMaster]
    switch -glob [$master getName] {
        SDFH*   -
        DFF*    { return flop }
        ICG*    { return clock_gate }
        TIE*    { return tie }
    }
    if {[$master isBlock]} {
        return macro
    }
    return logic
}

# ---- trees ---------------------------------------------------------------------
set cells  [dict create]
set trees  [dict create]
foreach inst [$block getInsts] {
    set step [repair_step $inst]
    if {$step eq ""} continue
    set master [[$inst getMaster] getName]
    regsub {_ASAP7_75t_\w+$} $master {} master
    dict incr cells "$step $master"
    lassign [tree_root $inst] driver net
    if {$net eq "NULL" || $net eq ""} continue
    set key [$net getName]
    if {![dict exists $trees $key]} {
        set name [expr {[string match port* $driver] ? $driver : ($driver eq "" ? "?" : [[$driver getInst] getName])}]
        dict set trees $key [list $step [driver_kind $driver] $name 0 [tree_loads $net]]
    }
    dict set trees $key [lreplace [dict get $trees $key] 3 3 [expr {[lindex [dict get $trees $key] 3] + 1}]]
}

# ---- report ----------------------------------------------------------------------
set out [open [setting REPAIR_BUFFERS_REPORT] w]
puts $out "repair cells by step and cell"
dict for {key count} $cells {
    puts $out [format "  %-28s %6d" $key $count]
}

puts $out ""
puts $out "trees by step, driver and loads"
set classes [dict create]
dict for {net entry} $trees {
    lassign $entry step kind name count loads
    set size [expr {$loads >= 64 ? "64+" : ($loads >= 16 ? "16-63" : ($loads >= 4 ? "4-15" : "1-3"))}]
    set class "$step $kind $size"
    set sums [expr {[dict exists $classes $class] ? [dict get $classes $class] : {0 0}}]
    dict set classes $class [list [expr {[lindex $sums 0] + 1}] [expr {[lindex $sums 1] + $count}]]
}
puts $out [format "  %-34s %6s %6s" "step driver loads" trees cells]
foreach key [lsort [dict keys $classes]] {
    lassign [dict get $classes $key] count total
    puts $out [format "  %-34s %6d %6d" $key $count $total]
}

puts $out ""
puts $out "largest trees"
set largest [lsort -integer -decreasing -index 4 [lmap {net entry} $trees {list $net {*}$entry}]]
foreach entry [lrange $largest 0 14] {
    lassign $entry net step kind name count loads
    puts $out [format "  %-10s %-11s cells %4d loads %5d  %s" $step $kind $count $loads $name]
}
close $out
puts [read [open [setting REPAIR_BUFFERS_REPORT]]]
