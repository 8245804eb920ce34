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

# Metal off the trunk layers counts as a way into a pin only when the whole
# shape lies inside the box of a pin of its own net grown by the reach on
# every side (within_reach in clock_tree.tcl). A wire that starts at a pin
# or runs over one but leaves that box is a trunk segment off the trunk
# layers, whatever its length.

# Distance by which a shape leaves the nearest grown pin box, for the report.
proc overhang {shape pin reach} {
    set dx [expr {max(0, [$pin xMin] - $reach - [$shape xMin], [$shape xMax] - [$pin xMax] - $reach)}]
    set dy [expr {max(0, [$pin yMin] - $reach - [$shape yMin], [$shape yMax] - [$pin yMax] - $reach)}]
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
        set pins [trunk_pin_boxes $net]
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
            if {[within_reach $shape $pins $reach]} {
                dict set access $clock $layer [expr {[dict exists $access $clock $layer] ?
                    [dict get $access $clock $layer] + $length : $length}]
            } else {
                set beyond [tcl::mathfunc::min 1e9 {*}[lmap pin $pins {overhang $shape $pin $reach}]]
                lappend misses [format "%s: %.3f um on %s from (%.3f %.3f) to (%.3f %.3f), %.3f um beyond the reach of its nearest pin" \
                    [$net getName] $length $layer [expr {double([$shape xMin]) / $dbu}] \
                    [expr {double([$shape yMin]) / $dbu}] [expr {double([$shape xMax]) / $dbu}] \
                    [expr {double([$shape yMax]) / $dbu}] [expr {double($beyond) / $dbu}]]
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
puts $out [format "Segments off %s to %s that leave the %s um reach box of every pin of their net: %d" \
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
