# ============================================================================
# spare_sites.tcl : where spare clusters may stand
# ============================================================================

proc odd_count {value} {
    set count [expr {int($value)}]
    return [expr {$count % 2 ? $count : $count + 1}]
}

proc center_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
                 [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# ---- places kept free of spares ----------------------------------------------
# Macros with their halos, each with a clearance, and the channel of the
# clock trunk from the clk pin into the core. Each is a box in um: x1 y1 x2 y2.
# The pin channels in front of the macros are open to spares, because the
# logic in them is farther than the reach bound from any cluster south of
# the macro row.
proc grown_box {box clearance} {
    return [list \
        [expr {[to_um [$box xMin]] - $clearance}] [expr {[to_um [$box yMin]] - $clearance}] \
        [expr {[to_um [$box xMax]] + $clearance}] [expr {[to_um [$box yMax]] + $clearance}]]
}

proc spare_keep_outs {{clearance ""}} {
    set block [ord::get_db_block]
    if {$clearance eq ""} {
        set clearance [setting SPARE_MACRO_CLEARANCE]
    }
    set boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend boxes [grown_box [$inst getBBox] $clearance]
        }
    }
    set core [$block getCoreArea]
    set pin [[$block findBTerm clk] getBBox]
    set half [expr {[setting SPARE_TRUNK_WIDTH] / 2.0 + $clearance}]
    if {[$pin xMin] == [[$block getDieArea] xMin]} {
        set lx [to_um [$core xMin]]
        set trunk_y [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $::dbu}]
        lappend boxes [list $lx [expr {$trunk_y - $half}] [expr {$lx + [setting SPARE_TRUNK_LENGTH] + $clearance}] \
            [expr {$trunk_y + $half}]]
    } else {
        set ly [to_um [$core yMin]]
        set trunk_x [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $::dbu}]
        lappend boxes [list [expr {$trunk_x - $half}] $ly [expr {$trunk_x + $half}] \
            [expr {$ly + [setting SPARE_TRUNK_LENGTH] + $clearance}]]
    }
    return $boxes
}

# A cluster occupies about this box around its site (um).
proc spare_box {x y} {
    set half_x [expr {[setting SPARE_CLUSTER_WIDTH] / 2.0}]
    set half_y [expr {[setting SPARE_CLUSTER_HEIGHT] / 2.0}]
    return [list [expr {$x - $half_x}] [expr {$y - $half_y}] [expr {$x + $half_x}] [expr {$y + $half_y}]]
}

proc boxes_overlap {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

# The area open to spares: the core without a band along its edge, where
# the port buffers stand.
proc spare_area {} {
    set core [[ord::get_db_block] getCoreArea]
    set edge [setting SPARE_EDGE]
    return [list [expr {[to_um [$core xMin]] + $edge}] [expr {[to_um [$core yMin]] + $edge}] \
                 [expr {[to_um [$core xMax]] - $edge}] [expr {[to_um [$core yMax]] - $edge}]]
}

# The keep-out that a cluster box at x y overlaps, the word "edge" for a box
# that leaves the open area, or an empty string.
proc spare_conflict {x y} {
    if {![info exists ::spare_keep_out_boxes]} {
        set ::spare_keep_out_boxes [spare_keep_outs]
        set ::spare_open_area [spare_area]
    }
    set box [spare_box $x $y]
    lassign $box x1 y1 x2 y2
    lassign $::spare_open_area ax1 ay1 ax2 ay2
    if {$x1 < $ax1 || $y1 < $ay1 || $x2 > $ax2 || $y2 > $ay2} {
        return edge
    }
    foreach keep_out $::spare_keep_out_boxes {
        if {[boxes_overlap $box $keep_out]} {
            return $keep_out
        }
    }
    return ""
}

# The free point nearest to x y, searched in rings a quarter of a micron
# apart out to the given reach, or an empty string.
proc free_point {x y reach} {
    if {[spare_conflict $x $y] eq ""} {
        return [list $x $y]
    }
    for {set ring 0.25} {$ring <= $reach} {set ring [expr {$ring + 0.25}]} {
        set best ""
        set best_distance 1e9
        for {set step [expr {-$ring}]} {$step <= $ring} {set step [expr {$step + 0.25}]} {
            foreach {dx dy} [list $step [expr {-$ring}] $step $ring [expr {-$ring}] $step $ring $step] {
                set px [expr {$x + $dx}]
                set py [expr {$y + $dy}]
                if {[spare_conflict $px $py] ne ""} continue
                set distance [expr {hypot($dx, $dy)}]
                if {$distance < $best_distance} {
                    set best [list $px $py]
                    set best_distance $distance
                }
            }
        }
        if {$best ne ""} {
            return $best
        }
    }
    return ""
}
