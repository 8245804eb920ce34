# ============================================================================
# checks.tcl : floorplan, supply and scan rules of the flow
# ============================================================================

source [file join [file dirname [info script]] pin_order.tcl]

# ---- clock domain of a register ----------------------------------------------
# The clock port that reaches a clock pin, through buffers, inverters and
# clock gates.
proc clock_root {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set cell [$driver getInst]
        set next ""
        foreach pin [$cell getITerms] {
            if {[$pin isInputSignal] && [[$pin getMTerm] getName] in {A CLK}} {
                set next $pin
            }
        }
        if {$next eq ""} {
            return ""
        }
        set iterm $next
    }
    return ""
}

# Each check prints its misses and returns their count; flow_fail stops the
# stage when any check missed.
proc flow_miss {text} {
    puts "MISS: $text"
    incr ::flow_misses
}
set ::flow_misses 0

proc flow_fail {what} {
    if {$::flow_misses} {
        error "$what: $::flow_misses rule(s) missed"
    }
}

# ---- macros ------------------------------------------------------------------
# Inside the core, R0 or MY, M4 pins on track, and every side either flush
# with the core edge or another macro, or at least the keep-out away. The
# pin side always faces a channel.
proc check_macros {keep_out} {
    set block [ord::get_db_block]
    set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
    set core  [$block getCoreArea]
    set limit [expr {round($keep_out * $dbu)}]
    set pitch [expr {round(0.048 * $dbu)}]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    if {![llength $macros]} {
        flow_miss "no macro in the design"
    }
    foreach inst $macros {
        set name [$inst getName]
        set box  [$inst getBBox]
        if {![$inst isPlaced]} {
            flow_miss "$name is not placed"
            continue
        }
        if {[$inst getOrient] ni {R0 MY}} {
            flow_miss "$name has orientation [$inst getOrient]"
        }
        if {[$box yMin] % $pitch} {
            flow_miss "$name: its M4 pins are off track"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            flow_miss "$name lies outside the core"
            continue
        }
        # free space on each side: west east south north
        set space [list \
            [expr {[$box xMin] - [$core xMin]}] [expr {[$core xMax] - [$box xMax]}] \
            [expr {[$box yMin] - [$core yMin]}] [expr {[$core yMax] - [$box yMax]}]]
        foreach other $macros {
            if {$other eq $inst} continue
            set near [$other getBBox]
            set x_overlap [expr {min([$box xMax], [$near xMax]) - max([$box xMin], [$near xMin])}]
            set y_overlap [expr {min([$box yMax], [$near yMax]) - max([$box yMin], [$near yMin])}]
            if {$x_overlap > 0 && $y_overlap > 0} {
                flow_miss "$name overlaps [$other getName]"
                continue
            }
            if {$y_overlap > 0} {
                if {[$near xMax] <= [$box xMin]} {
                    lset space 0 [expr {min([lindex $space 0], [$box xMin] - [$near xMax])}]
                } else {
                    lset space 1 [expr {min([lindex $space 1], [$near xMin] - [$box xMax])}]
                }
            }
            if {$x_overlap > 0} {
                if {[$near yMax] <= [$box yMin]} {
                    lset space 2 [expr {min([lindex $space 2], [$box yMin] - [$near yMax])}]
                } else {
                    lset space 3 [expr {min([lindex $space 3], [$near yMin] - [$box yMax])}]
                }
            }
        }
        foreach side {west east south north} gap $space {
            if {$gap > 0 && $gap < $limit} {
                flow_miss [format "%s: %.3f um of space on its %s side, under the %.1f um keep-out" \
                    $name [expr {double($gap) / $dbu}] $side $keep_out]
            }
        }
        set pin_side [expr {[$inst getOrient] eq "R0" ? 0 : 1}]
        if {[lindex $space $pin_side] < $limit} {
            flow_miss "$name: its pins face no channel"
        }
    }
    return $::flow_misses
}

# ---- supply ------------------------------------------------------------------
# Every supply pin of every instance is on a supply net.
proc check_supply {} {
    set block [ord::get_db_block]
    set open 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$net isSpecial] || [$net getSigType] ne $type} {
                if {$open < 20} {
                    flow_miss "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
                }
                incr open
            }
        }
    }
    if {$open >= 20} {
        flow_miss "$open supply pins in all are not on a supply net"
    }
    return $::flow_misses
}

# ---- pins --------------------------------------------------------------------
# Every signal port is listed once in the pin order file, lies on its
# listed edge, and follows the listed order along it.
proc check_pins {pin_file} {
    set block [ord::get_db_block]
    set die   [$block getDieArea]
    set listed {}
    dict for {edge entries} [read_pin_order $pin_file] {
        set last -1
        foreach entry $entries {
            foreach port [lindex $entry 2] {
                if {[dict exists $listed $port]} {
                    flow_miss "$port is listed twice"
                }
                dict set listed $port $edge
                set bterm [$block findBTerm $port]
                if {$bterm eq "NULL"} {
                    flow_miss "$port is listed but the design has no such port"
                    continue
                }
                set box [$bterm getBBox]
                if {[$bterm getFirstPinPlacementStatus] eq "NONE" || [$box xMax] <= [$box xMin]} {
                    flow_miss "$port is not placed"
                    continue
                }
                switch $edge {
                    south { set on [expr {[$box yMin] == [$die yMin]}]; set along [$box xMin] }
                    north { set on [expr {[$box yMax] == [$die yMax]}]; set along [$box xMin] }
                    west  { set on [expr {[$box xMin] == [$die xMin]}]; set along [$box yMin] }
                    east  { set on [expr {[$box xMax] == [$die xMax]}]; set along [$box yMin] }
                }
                if {!$on} {
                    flow_miss "$port is not on the $edge edge"
                } elseif {$along <= $last} {
                    flow_miss "$port is out of the listed order on the $edge edge"
                }
                set last [expr {max($last, $along)}]
            }
        }
    }
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        if {![dict exists $listed [$bterm getName]]} {
            flow_miss "[$bterm getName] is not in the pin order file"
        }
    }
    return $::flow_misses
}

# ---- macro supply pins -------------------------------------------------------
# Each macro's supply pins get at least one via from the grid above them.
proc check_macro_supply {} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            set vias 0
            if {$net ne "NULL"} {
                foreach swire [$net getSWires] {
                    foreach shape [$swire getWires] {
                        if {![$shape isVia]} continue
                        set via [$shape getTechVia]
                        if {$via eq "NULL"} {
                            set via [$shape getBlockVia]
                        }
                        if {[[$via getBottomLayer] getName] ne "M4"} continue
                        if {[$shape xMin] >= [$box xMin] && [$shape xMax] <= [$box xMax] &&
                            [$shape yMin] >= [$box yMin] && [$shape yMax] <= [$box yMax]} {
                            incr vias
                        }
                    }
                }
            }
            if {!$vias} {
                flow_miss "[$inst getName]/[[$iterm getMTerm] getName] is not reached by the grid"
            }
        }
    }
    return $::flow_misses
}

# ---- spare cells ---------------------------------------------------------------
# Spare cells and their tie cells carry the prefix spare_ and serve no
# function until a metal fix connects them.
proc is_spare {inst} {
    string match spare_* [$inst getName]
}

# ---- scan chains -------------------------------------------------------------
# Traced in the netlist from each scan input, through buffers and inverters,
# one scan flip-flop after another, to the scan output of the same index.
# The chains count as expected, each stays on one clock, every scan
# flip-flop but the spares is on a chain, and a synchronizer's stages follow
# each other. The kit's inverters are INV and CKINVDC cells, and timing
# repair may use either on a scan link.
proc repeater {inst} {
    return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
}

# Scan inputs and scan outputs reached from a net.
proc chain_loads {net} {
    set inputs  {}
    set outputs {}
    set nets [list $net]
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend outputs [$bterm getName]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend inputs $inst
            } elseif {[repeater $inst]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend nets [$out getNet]
                    }
                }
            }
        }
    }
    return [list $inputs $outputs]
}

proc check_chains {clk_chains pclk_chains} {
    set block [ord::get_db_block]
    set scan_total 0
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]] && ![is_spare $inst]} {
            incr scan_total
        }
    }
    set on_chain 0
    set counts {clk 0 pclk 0}
    for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
        set port "scan_in\[$index\]"
        set net  [[$block findBTerm $port] getNet]
        set chain {}
        set end ""
        while {$net ne "NULL"} {
            lassign [chain_loads $net] inputs outputs
            if {[llength $inputs] + [llength $outputs] != 1} {
                flow_miss "$port: chain forks or stops after [llength $chain] flip-flops"
                break
            }
            if {[llength $outputs]} {
                set end [lindex $outputs 0]
                break
            }
            set inst [lindex $inputs 0]
            if {$inst in $chain} {
                flow_miss "$port: chain loops"
                break
            }
            lappend chain $inst
            set net [[$inst findITerm QN] getNet]
        }
        if {$end ne "scan_out\[$index\]"} {
            flow_miss "$port: chain ends at '$end'"
        }
        set clocks [lsort -unique [lmap inst $chain {clock_root [$inst findITerm CLK]}]]
        if {[llength $clocks] != 1} {
            flow_miss "$port: chain mixes clocks $clocks"
        } else {
            dict incr counts [lindex $clocks 0]
        }
        incr on_chain [llength $chain]
        set names [lmap inst $chain {string map {\\ ""} [$inst getName]}]
        foreach name $names next [lrange $names 1 end] {
            if {![regexp {^(.*sync_stage)\[(\d+)\]} $name -> prefix stage]} continue
            set follower "$prefix\[[expr {$stage + 1}]\]"
            set has_follower [llength [lsearch -all -exact [lmap other $names {string range $other 0 [string length $follower]-1}] $follower]]
            if {$has_follower && [string range $next 0 [string length $follower]-1] ne $follower} {
                flow_miss "$port: $name is not followed by its next stage"
            }
            if {$next eq "" && $stage == 0} {
                flow_miss "$port: chain ends on the first stage $name"
            }
        }
    }
    if {[dict get $counts clk] != $clk_chains || [dict get $counts pclk] != $pclk_chains} {
        flow_miss "chains: [dict get $counts clk] on clk and [dict get $counts pclk] on pclk, expected $clk_chains and $pclk_chains"
    }
    if {$on_chain != $scan_total} {
        flow_miss "$on_chain of $scan_total scan flip-flops are on a chain"
    }
    return $::flow_misses
}

# ---- constraints -------------------------------------------------------------
# No endpoint, input or output is left untimed, no register clock pin lacks
# a clock or has two, and no loop or stray generated clock is left.
proc check_constrained {} {
    with_output_to_variable text {
        set clean [check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay \
            -no_clock -multiple_clock -loops -generated_clocks]
    }
    if {!$clean || [string trim $text] ne ""} {
        puts $text
        flow_miss "the constraints leave parts of the design untimed"
    }
    return $::flow_misses
}
