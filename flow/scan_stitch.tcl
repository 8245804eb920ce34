# ============================================================================
# scan_stitch.tcl : scan chains by location
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] checks.tcl]

# ---- scan flip-flops by clock ------------------------------------------------
set domains {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [clock_root [$inst findITerm CLK]]
    if {$clock ni {clk pclk}} {
        error "[$inst getName] is clocked from '$clock', which has no chain"
    }
    lassign [$inst getLocation] x y
    dict lappend domains $clock [list $inst $x $y]
}

# ---- chains by location ------------------------------------------------------
# A domain is cut into bands of equal count from south to north. A chain
# runs east along the south half of its band and back west along the north
# half, so that it starts and ends near the scan ports on the west edge.
proc sorted_by {index flops {order -increasing}} {
    return [lsort -integer -index $index $order $flops]
}

proc band_chains {flops count} {
    set flops  [sorted_by 2 $flops]
    set total  [llength $flops]
    set chains {}
    for {set band 0} {$band < $count} {incr band} {
        set first [expr {$band * $total / $count}]
        set last  [expr {($band + 1) * $total / $count - 1}]
        set part  [lrange $flops $first $last]
        set half  [expr {[llength $part] / 2}]
        set out   [sorted_by 1 [lrange $part 0 [expr {$half - 1}]]]
        set back  [sorted_by 1 [lrange $part $half end] -decreasing]
        lappend chains [lmap flop [concat $out $back] {lindex $flop 0}]
    }
    return $chains
}

set chains [concat \
    [band_chains [dict get $domains clk]  [setting SCAN_CHAINS_CLK]] \
    [band_chains [dict get $domains pclk] [setting SCAN_CHAINS_PCLK]]]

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
