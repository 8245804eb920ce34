# ============================================================================
# check_spares.tcl : spare clusters against their plan
# ============================================================================

source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] spare_sites.tcl]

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
read_db [setting CHECK_DB]
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

proc to_um {value} {
    return [expr {double($value) / $::dbu}]
}

set out [open [setting SPARE_REPORT] w]
proc say {text} {
    puts $::out $text
    puts $text
}
proc spare_miss {text} {
    say "MISS: $text"
    incr ::flow_misses
}

# ---- spares by cluster and type ----------------------------------------------
set flavour [setting SPARE_FLAVOUR]
set tie_type [setting SPARE_TIE]
set types {}
foreach {type count} [setting SPARE_MIX] {
    dict set types $type $count
}
set property [odb::dbIntProperty_find $block spare_clusters]
if {$property eq "NULL"} {
    spare_miss "the design records no spare cluster count"
    set expected 0
} else {
    set expected [$property getValue]
}

set clusters {}
set spares {}
proc cluster_cells {cluster type} {
    if {[dict exists $::clusters $cluster $type]} {
        return [dict get $::clusters $cluster $type]
    }
    return {}
}
foreach inst [$block getInsts] {
    if {![is_spare $inst]} continue
    set master [[$inst getMaster] getName]
    if {![regexp {^spare_(\d+)_} [$inst getName] -> cluster]} {
        spare_miss "[$inst getName] names no cluster"
        continue
    }
    set cluster [scan $cluster %d]
    set type [string map [list $flavour ""] $master]
    if {$type eq $tie_type} {
        dict set clusters $cluster tie [concat [cluster_cells $cluster tie] $inst]
        continue
    }
    if {![dict exists $types $type]} {
        spare_miss "[$inst getName] is a $master, which the mix does not hold"
        continue
    }
    dict set clusters $cluster $type [concat [cluster_cells $cluster $type] $inst]
    lappend spares $inst
}

say [format "%-8s %8s %8s  %s" cluster x_um y_um "[dict keys $types] tie"]
set centres {}
for {set cluster 0} {$cluster < max($expected, [llength [dict keys $clusters]])} {incr cluster} {
    if {![dict exists $clusters $cluster]} {
        spare_miss "cluster $cluster is missing"
        continue
    }
    set members [dict get $clusters $cluster]
    set counts {}
    set sum_x 0.0
    set sum_y 0.0
    set total 0
    foreach type [concat [dict keys $types] tie] {
        set found [expr {[dict exists $members $type] ? [llength [dict get $members $type]] : 0}]
        lappend counts $found
        set wanted [expr {$type eq "tie" ? 1 : [dict get $types $type]}]
        if {$found != $wanted} {
            spare_miss "cluster $cluster holds $found $type, the mix $wanted"
        }
        if {$found} {
            foreach inst [dict get $members $type] {
                lassign [center_of $inst] x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr total
            }
        }
    }
    if {$cluster >= $expected} {
        spare_miss "cluster $cluster is beyond the $expected clusters recorded"
    }
    set cx [expr {$sum_x / $total}]
    set cy [expr {$sum_y / $total}]
    dict set centres $cluster [list $cx $cy]
    say [format "%-8s %8.2f %8.2f  %s" $cluster $cx $cy $counts]

    # The cells of a cluster stay together, clear of the macros, the pin
    # channels and the clock trunk's channel.
    dict for {type insts} $members {
        foreach inst $insts {
            lassign [center_of $inst] x y
            if {abs($x - $cx) + abs($y - $cy) > [setting SPARE_CLUSTER_SPREAD]} {
                spare_miss [format "%s lies %.1f um from its cluster's centre" [$inst getName] \
                    [expr {abs($x - $cx) + abs($y - $cy)}]]
            }
            set box [$inst getBBox]
            set cell [list [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]]
            foreach keep_out [spare_keep_outs 0] {
                if {[boxes_overlap $cell $keep_out]} {
                    spare_miss "[$inst getName] lies in the keep-out $keep_out"
                }
            }
        }
    }
}
say [format "clusters %d of %d recorded, %d spare cells and %d tie cells" \
    [dict size $centres] $expected [llength $spares] [dict size $clusters]]

# ---- ties, open outputs, holds, chains ---------------------------------------
# Every input is on its cluster's tie net, but a flip-flop's clock, which is
# on the clk tree. Every output is open. Gates and tie cells are held, and
# flip-flops too once the tree is built.
set held_flops [setting SPARE_FLOPS_HELD]
dict for {cluster members} $clusters {
    set tie_net ""
    if {[dict exists $members tie]} {
        set tie [lindex [dict get $members tie] 0]
        foreach iterm [$tie getITerms] {
            if {[$iterm isOutputSignal]} {
                set tie_net [$iterm getNet]
            }
        }
        if {![$tie isDoNotTouch]} {
            spare_miss "[$tie getName] is not held"
        }
    }
    dict for {type insts} $members {
        if {$type eq "tie"} continue
        foreach inst $insts {
            set sequential [[$inst getMaster] isSequential]
            if {(!$sequential || $held_flops) && ![$inst isDoNotTouch]} {
                spare_miss "[$inst getName] is not held"
            }
            foreach iterm [$inst getITerms] {
                set pin [[$iterm getMTerm] getName]
                set net [$iterm getNet]
                if {[$iterm isInputSignal]} {
                    if {$pin eq "CLK"} {
                        if {[clock_root $iterm] ne "clk"} {
                            spare_miss "[$inst getName]/CLK is not on the clk tree"
                        }
                    } elseif {$net eq "NULL" || $net ne $tie_net} {
                        spare_miss "[$inst getName]/$pin is not tied by its cluster's tie cell"
                    }
                } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
                    if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
                        spare_miss "[$inst getName]/$pin drives [$net getName]"
                    }
                }
            }
        }
    }
}

set chained 0
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set seen {}
    while {$net ne "NULL"} {
        lassign [chain_loads $net] inputs outputs
        if {[llength $inputs] != 1} break
        set inst [lindex $inputs 0]
        if {[dict exists $seen $inst]} break
        dict set seen $inst 1
        if {[is_spare $inst]} {
            spare_miss "[$inst getName] is on the chain of scan_in\[$index\]"
            incr chained
        }
        set net [[$inst findITerm QN] getNet]
    }
}

# ---- distance to the nearest spare of each type ------------------------------
# Manhattan distance between cell centres. Cells in the north macro row,
# which stand in front of macro pins, are held to the bound of the paths
# into the macros.
set row_bottom 1e9
set core [$block getCoreArea]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMax] == [$core yMax]} {
        set row_bottom [expr {min($row_bottom, [to_um [[$inst getBBox] yMin]])}]
    }
}
set positions {}
foreach inst $spares {
    set type [string map [list $flavour ""] [[$inst getMaster] getName]]
    dict lappend positions $type [center_of $inst]
}
set worst {}
foreach region {core macro_row} {
    foreach type [dict keys $types] {
        dict set worst $region $type {0.0 none}
    }
}
set functional 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_spare $inst]} continue
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    incr functional
    lassign [center_of $inst] x y
    set region [expr {$y > $row_bottom ? "macro_row" : "core"}]
    foreach type [dict keys $types] {
        set nearest 1e9
        if {[dict exists $positions $type]} {
            foreach point [dict get $positions $type] {
                set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
                if {$distance < $nearest} {
                    set nearest $distance
                }
            }
        }
        if {$nearest > [lindex [dict get $worst $region $type] 0]} {
            dict set worst $region $type [list $nearest [$inst getName]]
        }
    }
}
say "functional cells $functional"
foreach region {core macro_row} bound [list [setting SPARE_BOUND] [setting SPARE_CHANNEL_BOUND]] {
    foreach type [dict keys $types] {
        lassign [dict get $worst $region $type] distance name
        say [format "largest distance %-9s %-8s %6.1f um (bound %s um) at %s" $region $type $distance $bound $name]
        if {$distance > $bound} {
            spare_miss [format "%s in the %s is %.1f um from the nearest %s, over %s um" \
                $name $region $distance $type $bound]
        }
    }
}

# ---- spares within reach of one and of two fixes -------------------------------
# The cells that one fix and two different fixes at one point need (plan,
# section 13.1) are counted within the region's bound of every functional
# cell. A cluster whose spares all lie within the bound counts whole; one
# that straddles it counts spare by spare. The shares of the cells so
# covered are reported, not bounded, for the core, the macro row and the
# registers of the units where fixes are likeliest, with those registers
# that lack two fixes' cells.
proc need_of {name} {
    set need {}
    foreach {type count} [setting $name] {
        dict set need $type $count
    }
    return $need
}
set needs [dict create one [need_of SPARE_ONE_FIX] two [need_of SPARE_TWO_FIXES]]
set cluster_points {}
foreach inst $spares {
    regexp {^spare_(\d+)_} [$inst getName] -> cluster
    set type [string map [list $flavour ""] [[$inst getMaster] getName]]
    dict lappend cluster_points [scan $cluster %d] [concat $type [center_of $inst]]
}
set cluster_reach {}
dict for {cluster points} $cluster_points {
    lassign [dict get $centres $cluster] cx cy
    set reach 0.0
    set whole {}
    foreach point $points {
        lassign $point type x y
        set reach [expr {max($reach, abs($x - $cx) + abs($y - $cy))}]
        dict incr whole $type
    }
    dict set cluster_reach $cluster [list $cx $cy $reach $whole]
}

proc within_reach {x y bound} {
    set within {}
    dict for {cluster entry} $::cluster_reach {
        lassign $entry cx cy reach whole
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$distance - $reach > $bound} continue
        if {$distance + $reach <= $bound} {
            dict for {type count} $whole {
                dict incr within $type $count
            }
            continue
        }
        foreach point [dict get $::cluster_points $cluster] {
            lassign $point type px py
            if {abs($px - $x) + abs($py - $y) <= $bound} {
                dict incr within $type
            }
        }
    }
    return $within
}

proc covers {within need} {
    dict for {type count} $need {
        if {![dict exists $within $type] || [dict get $within $type] < $count} {
            return 0
        }
    }
    return 1
}

set fix_units [setting SPARE_DENSE_UNITS]
set short {}
set tally {}
foreach group {core macro_row units} {
    foreach key {cells one two} {
        dict set tally $group/$key 0
    }
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_spare $inst]} continue
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    lassign [center_of $inst] x y
    set region [expr {$y > $row_bottom ? "macro_row" : "core"}]
    set bound [setting [expr {$region eq "core" ? "SPARE_BOUND" : "SPARE_CHANNEL_BOUND"}]]
    set within [within_reach $x $y $bound]
    set groups [list $region]
    if {[$master isSequential] && [lindex [split [$inst getName] .] 0] in $fix_units} {
        lappend groups units
    }
    foreach group $groups {
        dict incr tally $group/cells
        foreach key {one two} {
            if {[covers $within [dict get $needs $key]]} {
                dict incr tally $group/$key
            } elseif {$group eq "units" && $key eq "two"} {
                lappend short [$inst getName]
            }
        }
    }
}
foreach group {core macro_row units} {
    set cells [dict get $tally $group/cells]
    if {!$cells} {
        spare_miss "no cell counted in the group $group"
        continue
    }
    say [format "within reach %-9s of %5d cells: one fix %5.1f%%, two fixes %5.1f%%" $group $cells \
        [expr {100.0 * [dict get $tally $group/one] / $cells}] [expr {100.0 * [dict get $tally $group/two] / $cells}]]
}
foreach name $short {
    say "without two fixes within reach: $name"
}

if {$::flow_misses} {
    say "RESULT spares: $::flow_misses misses"
} else {
    say "RESULT spares: pass"
}
close $out
flow_fail "spare cells"
