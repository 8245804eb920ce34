# ============================================================================
# check_spares_eco.tcl : spare clusters after a metal-only fix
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

# ---- spares the fix uses -------------------------------------------------------
# The gate lines of the fix name each spare with its pins and their nets.
set changes_file [setting ECO_CHANGES]
set listed {}
set source_file [open $changes_file]
set line_number 0
while {[gets $source_file line] >= 0} {
    incr line_number
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] ne "gate"} continue
    set name [lindex $words 1]
    if {[llength $words] % 2} {
        spare_miss "[file tail $changes_file] line $line_number: $name has a pin without a net"
    }
    if {[dict exists $listed $name]} {
        spare_miss "[file tail $changes_file] line $line_number: $name is listed twice"
    }
    dict set listed $name [lrange $words 2 end]
}
close $source_file
dict for {name pins} $listed {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![is_spare $inst]} {
        spare_miss "$name is listed as used, but the design has no such spare"
        dict unset listed $name
    } elseif {[string match CORE_TIE* [[$inst getMaster] getType]]} {
        spare_miss "$name is listed as used, but is a tie cell"
        dict unset listed $name
    }
}
say "spares listed as used in [file tail $changes_file]: [lsort [dict keys $listed]]"

# ---- spares by cluster and type ----------------------------------------------
set flavour  [setting SPARE_FLAVOUR]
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

# The net that a spare's output drives, with at least one load on it.
proc driven_net {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
            return $net
        }
    }
    return ""
}

# ---- clusters: unused cells of each type ---------------------------------------
# Every cluster still holds the whole mix, used cells included, and stays
# clear of the macros, the pin channels and the clock trunk's channel.
set heading [format "%-8s %8s %8s " cluster x_um y_um]
foreach type [concat [dict keys $types] tie] {
    append heading " $type"
}
say "$heading  used"
set centres {}
set remaining {}
for {set cluster 0} {$cluster < max($expected, [llength [dict keys $clusters]])} {incr cluster} {
    if {![dict exists $clusters $cluster]} {
        spare_miss "cluster $cluster is missing"
        continue
    }
    set members [dict get $clusters $cluster]
    set row [format "%-8s" $cluster]
    set counts ""
    set used_here 0
    set sum_x 0.0
    set sum_y 0.0
    set total 0
    foreach type [concat [dict keys $types] tie] {
        set insts {}
        if {[dict exists $members $type]} {
            set insts [dict get $members $type]
        }
        set wanted [expr {$type eq "tie" ? 1 : [dict get $types $type]}]
        if {[llength $insts] != $wanted} {
            spare_miss "cluster $cluster holds [llength $insts] $type, the mix $wanted"
        }
        set unused 0
        foreach inst $insts {
            if {[dict exists $listed [$inst getName]]} {
                incr used_here
            } else {
                incr unused
            }
            lassign [center_of $inst] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr total
        }
        dict set remaining $cluster $type $unused
        append counts [format " %*d" [string length $type] $unused]
    }
    if {$cluster >= $expected} {
        spare_miss "cluster $cluster is beyond the $expected clusters recorded"
    }
    set cx [expr {$sum_x / $total}]
    set cy [expr {$sum_y / $total}]
    dict set centres $cluster [list $cx $cy]
    say [format "%-8s %8.2f %8.2f %s  %4d" $cluster $cx $cy $counts $used_here]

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
say [format "clusters %d of %d recorded, %d spare cells and %d tie cells, %d used" \
    [dict size $centres] $expected [llength $spares] [dict size $clusters] [dict size $listed]]

# ---- used and unused spares ----------------------------------------------------
# A listed spare drives a net, and every input but a flip-flop's clock is
# on the net that the list names, never on a tie net. Every other spare is
# tied by its own cluster's tie cell with its output open. Every spare and
# tie cell is held, and every flip-flop's clock is on the clk tree.
set tie_nets {}
dict for {cluster members} $clusters {
    if {![dict exists $members tie]} continue
    set tie [lindex [dict get $members tie] 0]
    foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            dict set tie_nets $cluster [$iterm getNet]
        }
    }
    if {![$tie isDoNotTouch]} {
        spare_miss "[$tie getName] is not held"
    }
}
set all_tie_nets [dict values $tie_nets]

proc has_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return 1
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return 1
        }
    }
    return 0
}

set used_count 0
foreach inst $spares {
    set name [$inst getName]
    regexp {^spare_(\d+)_} $name -> cluster
    set cluster [scan $cluster %d]
    set tie_net ""
    if {[dict exists $tie_nets $cluster]} {
        set tie_net [dict get $tie_nets $cluster]
    }
    if {![$inst isDoNotTouch]} {
        spare_miss "$name is not held"
    }
    set output [driven_net $inst]
    set is_listed [dict exists $listed $name]
    if {$is_listed} {
        if {$output eq ""} {
            spare_miss "$name is listed as used, but its output drives no net"
        } else {
            incr used_count
        }
        foreach {pin net_name} [dict get $listed $name] {
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL"} {
                spare_miss "$name has no pin $pin"
            } elseif {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $net_name} {
                spare_miss "$name/$pin is not on $net_name, which the list names"
            }
        }
    } elseif {$output ne ""} {
        spare_miss "$name is not listed as used, but drives [$output getName]"
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {$pin eq "CLK"} {
            if {[clock_root $iterm] ne "clk"} {
                spare_miss "$name/CLK is not on the clk tree"
            }
        } elseif {$is_listed} {
            if {$net eq "NULL"} {
                spare_miss "$name/$pin is open"
            } elseif {$net in $all_tie_nets} {
                spare_miss "$name/$pin is still on the tie net [$net getName]"
            } elseif {![has_driver $net]} {
                spare_miss "$name/$pin is on [$net getName], which nothing drives"
            }
        } elseif {$net eq "NULL" || $net ne $tie_net} {
            spare_miss "$name/$pin is not tied by its cluster's tie cell"
        }
    }
}
say "spares driving a net as listed: $used_count of [dict size $listed]"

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
        }
        set net [[$inst findITerm QN] getNet]
    }
}

# ---- reach left for the next fix -------------------------------------------------
# Manhattan distance between cell centres, from every functional cell (the
# used spares among them) to the nearest unused spare of each type. Cells in
# the north macro row are held to the bound of the paths into the macros.
set row_bottom 1e9
set core [$block getCoreArea]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMax] == [$core yMax]} {
        set row_bottom [expr {min($row_bottom, [to_um [[$inst getBBox] yMin]])}]
    }
}
set positions {}
foreach inst $spares {
    if {[dict exists $listed [$inst getName]]} continue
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
    if {[$master isBlock]} continue
    if {[is_spare $inst] && ![dict exists $listed [$inst getName]]} continue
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
say [format "%-9s %-8s %6s %6s %9s  %s" region type unused reach_um bound_um farthest_cell]
foreach region {core macro_row} bound [list [setting SPARE_BOUND] [setting SPARE_CHANNEL_BOUND]] {
    foreach type [dict keys $types] {
        lassign [dict get $worst $region $type] distance name
        set unused [expr {[dict exists $positions $type] ? [llength [dict get $positions $type]] : 0}]
        say [format "%-9s %-8s %6d %6.1f %9s  %s" $region $type $unused $distance $bound $name]
        if {$distance > $bound} {
            spare_miss [format "%s in the %s is %.1f um from the nearest unused %s, over %s um" \
                $name $region $distance $type $bound]
        }
    }
}

if {$::flow_misses} {
    say "RESULT spares: $::flow_misses misses"
} else {
    say "RESULT spares: pass"
}
close $out
flow_fail "spare cells"
