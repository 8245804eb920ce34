# ============================================================================
# scan_order.tcl : scan chains ordered by leaf buffer after the clock tree
# ============================================================================

# Each chain keeps its flip-flops, its ports and its length. Within it the
# flip-flops are grouped by the leaf buffer that clocks them, the groups run
# from the latest clock arrival to the earliest, and each group is walked
# from one flip-flop to its nearest neighbour. A link inside a group joins
# two flip-flops of one leaf; a link between groups launches from the later
# clock and captures on the earlier one, which adds to its hold slack.

proc scan_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# The flip-flops of a chain in shift order, from its scan input port.
proc scan_chain_flops {index} {
    set net [[$::block findBTerm "scan_in\[$index\]"] getNet]
    set chain {}
    while {1} {
        lassign [chain_loads $net] inputs outputs
        if {[llength $inputs] + [llength $outputs] != 1} {
            error "scan_in\[$index\]: the chain forks or stops after [llength $chain] flip-flops"
        }
        if {[llength $outputs]} break
        set inst [lindex $inputs 0]
        lappend chain $inst
        set net [[$inst findITerm QN] getNet]
    }
    return $chain
}

# The end of a chain that moves to the new last flip-flop: from the scan
# output port up through buffers that drive nothing else, to the input of
# the topmost of them, or the port itself. A buffer that also drives
# functional loads stays where it is, since moving it would change them,
# and the climb stops below an inverter, which would turn the chain's
# polarity. An inverter left without a load is swept away.
proc scan_loads {net} {
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    return $loads
}

proc scan_tail {index} {
    set tail [$::block findBTerm "scan_out\[$index\]"]
    set net  [$tail getNet]
    while {[scan_loads $net] == 1} {
        set driver [scan_driver $net]
        if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} break
        set tail [$driver findITerm A]
        set net  [$tail getNet]
    }
    return $tail
}

# Units that move as one: a synchronizer's stages in their order, and
# every other flip-flop alone.
proc scan_units {chain} {
    set stages {}
    foreach inst $chain {
        if {[regexp {^(.*sync_stage)\\?\[(\d+)\\?\]} [$inst getName] -> prefix stage]} {
            dict set stages $prefix $stage $inst
        }
    }
    set units {}
    set done {}
    foreach inst $chain {
        if {[dict exists $done $inst]} continue
        if {[regexp {^(.*sync_stage)\\?\[(\d+)\\?\]} [$inst getName] -> prefix stage]} {
            set members [dict get $stages $prefix]
            set unit [lmap key [lsort -integer [dict keys $members]] {dict get $members $key}]
        } else {
            set unit [list $inst]
        }
        foreach member $unit {
            dict set done $member 1
        }
        lappend units $unit
    }
    return $units
}

proc scan_arrival {inst} {
    return [get_property [get_pins [$inst getName]/CLK] arrival_min_rise]
}

proc scan_distance {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc scan_leaf_order {units} {
    # ---- groups by leaf buffer
    set groups {}
    foreach unit $units {
        set driver [scan_driver [[[lindex $unit 0] findITerm CLK] getNet]]
        set leaf [expr {$driver eq "" ? "port" : [$driver getName]}]
        dict lappend groups $leaf $unit
    }

    # ---- latest leaf first
    set leaves {}
    dict for {leaf members} $groups {
        set sum 0.0
        foreach unit $members {
            set sum [expr {$sum + [scan_arrival [lindex $unit 0]]}]
        }
        lappend leaves [list $leaf [expr {$sum / [llength $members]}]]
    }
    set leaves [lsort -real -decreasing -index 1 $leaves]

    # ---- nearest neighbour within a leaf
    set order {}
    set last ""
    foreach entry $leaves {
        set left [dict get $groups [lindex $entry 0]]
        while {[llength $left]} {
            set best 0
            if {$last ne ""} {
                set best_distance -1
                for {set index 0} {$index < [llength $left]} {incr index} {
                    set distance [scan_distance $last [lindex $left $index 0]]
                    if {$best_distance < 0 || $distance < $best_distance} {
                        set best $index
                        set best_distance $distance
                    }
                }
            }
            set unit [lindex $left $best]
            set left [lreplace $left $best $best]
            lappend order {*}$unit
            set last [lindex $unit end]
        }
    }
    return [list $order [llength $leaves]]
}

# Repeaters left driving nothing, once their scan input has moved, are
# removed up to the first cell that still drives a load.
proc scan_sweep {names} {
    set removed 0
    while {[llength $names]} {
        set names [lassign $names name]
        set net [$::block findNet $name]
        if {$net eq "NULL" || [llength [$net getBTerms]]} continue
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads} continue
        set driver [scan_driver $net]
        if {$driver eq "" || ![repeater $driver]} continue
        set input [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        incr removed
        if {$input ne "NULL"} {
            lappend names [$input getName]
        }
    }
    return $removed
}

proc order_scan_chains {report_file} {
    set report [open $report_file w]
    set old_nets {}
    set crossings 0
    set total_links 0
    for {set index 0} {[$::block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
        set chain [scan_chain_flops $index]
        set head  [[[lindex $chain 0] findITerm SI] getNet]
        set tail  [scan_tail $index]
        lassign [scan_leaf_order [scan_units $chain]] order leaves
        if {[llength $order] != [llength $chain]} {
            error "scan_in\[$index\]: [llength $order] flip-flops ordered of [llength $chain]"
        }

        # ---- new links
        set previous $head
        foreach inst $order {
            set si [$inst findITerm SI]
            set net [$si getNet]
            if {$net ne $previous} {
                lappend old_nets [$net getName]
                $si disconnect
                $si connect $previous
            }
            set previous [[$inst findITerm QN] getNet]
        }
        if {[$tail getNet] ne $previous} {
            lappend old_nets [[$tail getNet] getName]
            $tail disconnect
            $tail connect $previous
        }

        set clock [clock_root [[lindex $order 0] findITerm CLK]]
        puts $report [format "chain %2d  %-5s %5d flip-flops  first %s  last %s" \
            $index $clock [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]]
        incr crossings [expr {$leaves - 1}]
        incr total_links [expr {[llength $order] - 1}]
    }
    close $report
    set removed [scan_sweep [lsort -unique $old_nets]]
    puts [format "scan order: %d links, %d of them between leaf buffers, %d repeaters removed" \
        $total_links $crossings $removed]
}
