# ============================================================================
# scan_stitch.tcl : scan chains by clock gate and location
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] checks.tcl]

# ---- scan flip-flops by clock and clock gate ----------------------------------
# The gate is the clock gate that drives the flip-flop's clock pin, or none.
# Flip-flops of one gate share a branch of the tree to come, so their
# clocks arrive close together.
proc clock_gate_of {inst} {
    set iterm [$inst findITerm CLK]
    for {set depth 0} {$depth < 16} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]]} break
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq ""} break
        if {[string match ICG* [[$driver getMaster] getName]]} {
            return [$driver getName]
        }
        set iterm [$driver findITerm A]
        if {$iterm eq "NULL"} break
    }
    return none
}

set domains {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [clock_root [$inst findITerm CLK]]
    if {$clock ni {clk pclk}} {
        error "[$inst getName] is clocked from '$clock', which has no chain"
    }
    lassign [$inst getLocation] x y
    dict lappend domains $clock [list $inst $x $y [clock_gate_of $inst]]
}

# ---- chains by clock gate and location ------------------------------------------
# The gates' groups are taken from south to north by their centres, each
# group's flip-flops from south to north, and the list is cut into chains
# of equal length, so that a chain holds whole groups where it can. Within
# a chain the order is by location for now; it is set again by leaf buffer
# once the clock tree is built.
proc sorted_by {index flops {order -increasing}} {
    return [lsort -integer -index $index $order $flops]
}

proc gate_chains {flops count} {
    set groups {}
    foreach flop $flops {
        dict lappend groups [lindex $flop 3] $flop
    }
    set centres {}
    dict for {gate members} $groups {
        set sum 0
        foreach flop $members {
            incr sum [lindex $flop 2]
        }
        lappend centres [list $gate [expr {$sum / [llength $members]}]]
    }
    set ordered {}
    foreach centre [lsort -integer -index 1 $centres] {
        lappend ordered {*}[sorted_by 2 [dict get $groups [lindex $centre 0]]]
    }
    set total  [llength $ordered]
    set chains {}
    for {set index 0} {$index < $count} {incr index} {
        set first [expr {$index * $total / $count}]
        set last  [expr {($index + 1) * $total / $count - 1}]
        set part  [lrange $ordered $first $last]
        set chain {}
        foreach gate [lsort -unique [lmap flop $part {lindex $flop 3}]] {
            set members [lsearch -all -inline -exact -index 3 $part $gate]
            lappend chain {*}[lmap flop [sorted_by 1 $members] {lindex $flop 0}]
        }
        lappend chains $chain
    }
    return $chains
}

set chains [concat \
    [gate_chains [dict get $domains clk]  [setting SCAN_CHAINS_CLK]] \
    [gate_chains [dict get $domains pclk] [setting SCAN_CHAINS_PCLK]]]

# ---- synchronizers -----------------------------------------------------------
# The stages of a synchronizer follow each other in one chain, so that no
# chain ends on a first stage and a first stage feeds only its next stage.
set stages {}
foreach chain $chains {
    foreach inst $chain {
        if {[regexp {^(.*sync_stage)\\?\[(\d+)\\?\]} [$inst getName] -> prefix stage]} {
            dict set stages $prefix $stage $inst
        }
    }
}
dict for {prefix members} $stages {
    set ordered [lmap stage [lsort -integer [dict keys $members]] {dict get $members $stage}]
    set first [lindex $ordered 0]
    set rest  [lrange $ordered 1 end]
    set chains [lmap chain $chains {
        set kept {}
        foreach inst $chain {
            if {$inst in $rest} continue
            lappend kept $inst
            if {$inst eq $first} {
                lappend kept {*}$rest
            }
        }
        set kept
    }]
}

# ---- wiring ------------------------------------------------------------------
proc net_of {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $iterm connect $net
    }
    return $net
}

proc port_net {port} {
    set bterm [$::block findBTerm $port]
    if {$bterm eq "NULL"} {
        error "the design has no port $port"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $port]
        $bterm connect $net
    }
    return $net
}

set report [open [setting PNR_DIR]/reports/scan_chains.txt w]
set index 0
foreach chain $chains {
    set previous [port_net "scan_in\[$index\]"]
    foreach inst $chain {
        [$inst findITerm SI] connect $previous
        set previous [net_of [$inst findITerm QN] "[$inst getName]_scan"]
    }

    # The scan output leaves its constant and takes the last flip-flop.
    set output [$block findBTerm "scan_out\[$index\]"]
    set old [$output getNet]
    $output disconnect
    $output connect $previous
    if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
        set loads 0
        foreach iterm [$old getITerms] {
            if {[$iterm isInputSignal]} { incr loads }
        }
        if {!$loads} {
            foreach iterm [$old getITerms] {
                odb::dbInst_destroy [$iterm getInst]
            }
            odb::dbNet_destroy $old
        }
    }

    set clock [clock_root [[lindex $chain 0] findITerm CLK]]
    puts $report [format "chain %2d  %-5s %5d flip-flops  first %s  last %s" \
        $index $clock [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]]
    incr index
}
close $report

check_chains [setting SCAN_CHAINS_CLK] [setting SCAN_CHAINS_PCLK]
flow_fail "scan stitching"

save_stage
