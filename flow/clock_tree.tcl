# ============================================================================
# clock_tree.tcl : trunk and leaf nets of a clock tree
# ============================================================================

# Buffers, inverters and clock gates pass the clock on; any other cell on a
# clock net is a sink (a register or a macro clock pin).
proc clock_passes {inst} {
    return [regexp {^(BUF|INV|CKINV|HB|ICG)} [[$inst getMaster] getName]]
}

proc clock_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}

# Walks the tree from a clock port. A leaf net reaches a sink directly; a
# trunk net, above the leaf buffers, reaches other cells of the tree. A net
# that does both counts as both, so that the trunk rules reach it too.
# Returns {trunk {nets} leaf {nets} sinks count}.
proc clock_tree_nets {port} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "clock port $port drives no net"
    }
    set trunk {}
    set leaf  {}
    set sinks 0
    set nets [list [$bterm getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        set next {}
        set reaches_sink 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[clock_passes $inst]} {
                set out [clock_output $inst]
                if {$out ne "NULL"} {
                    lappend next $out
                }
            } else {
                set reaches_sink 1
                incr sinks
            }
        }
        if {$reaches_sink} {
            lappend leaf $net
        }
        if {!$reaches_sink || [llength $next]} {
            lappend trunk $net
        }
        lappend nets {*}$next
    }
    return [list trunk $trunk leaf $leaf sinks $sinks]
}

# ---- metal below the trunk layers ------------------------------------------------
# A shape of a trunk net below the trunk layers is the way into a pin only
# when it lies wholly inside the box of one pin of its net grown by the reach
# (in database units) on every side: the via landings of a tree cell's M1 pin,
# or of the clock port. Any other such shape is trunk wire off the trunk layers.
proc trunk_pin_boxes {net} {
    set pins {}
    foreach iterm [$net getITerms] { lappend pins [$iterm getBBox] }
    foreach bterm [$net getBTerms] { lappend pins [$bterm getBBox] }
    return $pins
}

proc within_reach {shape pins reach} {
    foreach pin $pins {
        if {[$shape xMin] >= [$pin xMin] - $reach && [$shape xMax] <= [$pin xMax] + $reach &&
            [$shape yMin] >= [$pin yMin] - $reach && [$shape yMax] <= [$pin yMax] + $reach} {
            return 1
        }
    }
    return 0
}

# The trunk nets of both clocks with wire shapes below the trunk layers that
# leave the reach of every pin of their net.
proc trunk_nets_off_layers {allowed reach} {
    set found {}
    set shape  [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    foreach clock {clk pclk} {
        foreach net [dict get [clock_tree_nets $clock] trunk] {
            set wire [$net getWire]
            if {$wire eq "NULL"} continue
            set pins [trunk_pin_boxes $net]
            $shapes begin $wire
            while {[$shapes next $shape]} {
                if {[$shape isVia] || [[$shape getTechLayer] getName] in $allowed} continue
                if {![within_reach $shape $pins $reach]} {
                    lappend found $net
                    break
                }
            }
        }
    }
    return $found
}
