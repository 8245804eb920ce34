# ============================================================================
# check_trunk.tcl : clock trunk wire by layer on the final layout
# ============================================================================

source [file join [file dirname [info script]] clock_tree.tcl]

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

# ---- trunk layers ------------------------------------------------------------
set routing {M1 M2 M3 M4 M5 M6 M7 M8 M9}
lassign [split [setting CLOCK_TRUNK_LAYERS] -] lowest highest
set allowed [lrange $routing [lsearch $routing $lowest] [lsearch $routing $highest]]
set reach   [expr {round([setting TRUNK_PIN_REACH] * $dbu)}]

# Metal off the trunk layers counts as a way into a pin when it lies within
# the reach of a pin of its own net: the via stack and landing of a tree
# cell's M1 pin, or of the clock port. Any other piece is a trunk segment
# off the trunk layers.
proc gap {a b} {
    set dx [expr {max(0, [$a xMin] - [$b xMax], [$b xMin] - [$a xMax])}]
    set dy [expr {max(0, [$a yMin] - [$b yMax], [$b yMin] - [$a yMax])}]
    return [expr {max($dx, $dy)}]
}

set lengths {}
set access  {}
set misses  {}
set nets    0
set shape   [odb::dbShape]
set shapes  [odb::dbWireShapeItr]
foreach clock {clk pclk} {
    foreach net [dict get [clock_tree_nets $clock] trunk] {
        incr nets
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            lappend misses "[$net getName] has no wires"
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] { lappend pins [$iterm getBBox] }
        foreach bterm [$net getBTerms] { lappend pins [$bterm getBBox] }
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} continue
            set layer  [[$shape getTechLayer] getName]
            set length [expr {double(max([$shape getDX], [$shape getDY])) / $dbu}]
            if {$layer in $allowed} {
                dict set lengths $clock $layer [expr {[dict exists $lengths $clock $layer] ?
                    [dict get $lengths $clock $layer] + $length : $length}]
                continue
            }
            set near [tcl::mathfunc::min 1e9 {*}[lmap pin $pins {gap $shape $pin}]]
            if {$near <= $reach} {
                dict set access $clock $layer [expr {[dict exists $access $clock $layer] ?
                    [dict get $access $clock $layer] + $length : $length}]
            } else {
                lappend misses [format "%s: %.3f um on %s at (%.3f %.3f), %.3f um from its pins" \
                    [$net getName] $length $layer [expr {double([$shape xMin]) / $dbu}] \
                    [expr {double([$shape yMin]) / $dbu}] [expr {double($near) / $dbu}]]
            }
        }
    }
}

# ---- report ------------------------------------------------------------------
set out [open [setting TRUNK_REPORT] w]
puts $out "Clock trunk wire by layer: clock nets above the leaf buffers, clock"
puts $out "gate inputs included, on [setting CHECK_DEF]; $nets nets."
puts $out ""
puts $out [format "%-6s %-6s %12s  %s" clock layer length_um kind]
foreach clock {clk pclk} {
    foreach layer $routing {
        if {[dict exists $lengths $clock $layer]} {
            puts $out [format "%-6s %-6s %12.3f  trunk" $clock $layer [dict get $lengths $clock $layer]]
        }
    }
    foreach layer $routing {
        if {[dict exists $access $clock $layer]} {
            puts $out [format "%-6s %-6s %12.3f  pin access" $clock $layer [dict get $access $clock $layer]]
        }
    }
}
puts $out ""
puts $out [format "Segments off %s to %s, farther than %s um from a pin of their net: %d" \
    $lowest $highest [setting TRUNK_PIN_REACH] [llength $misses]]
foreach miss $misses {
    puts $out "  $miss"
}
close $out
puts [read [open [setting TRUNK_REPORT]]]

if {[llength $misses]} {
    puts "check_trunk: [llength $misses] trunk segments off $lowest to $highest"
    exit 1
}
puts "check_trunk: every trunk segment lies on $lowest to $highest"
