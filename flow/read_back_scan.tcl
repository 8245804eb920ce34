# ============================================================================
# read_back_scan.tcl : scan chain description against the routed netlist
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] checks.tcl]

set misses {}
proc miss {text} {
    lappend ::misses $text
}

# ---- description ---------------------------------------------------------------
# Every line other than a comment or a blank one must be a known record in
# its place. A line that is not is a miss, and so is a chain whose header is
# incomplete or whose flip-flops are not numbered 1, 2, 3 and so on.
set view_file [setting READ_BACK_SCAN]
set view_name [file tail $view_file]
set view       {}
set view_flops {}
set declared   {}

proc parse_miss {number text} {
    miss "$::view_name line $number: $text"
}

set readable [expr {![catch {open $view_file} channel]}]
if {!$readable} {
    miss "the chain description cannot be read: $channel"
    set lines {}
} else {
    set lines [split [read $channel] \n]
    close $channel
}

set chain  ""
set number 0
foreach line $lines {
    incr number
    if {[regexp {^\s*(#.*)?$} $line]} continue
    set fields [regexp -all -inline {\S+} $line]
    set key    [lindex $fields 0]
    if {$key eq "flop"} {
        if {$chain eq "" || [llength $fields] != 4} {
            parse_miss $number "not understood: $line"
            continue
        }
        lassign $fields key position polarity name
        set expected [expr {[llength [dict get $view_flops $chain]] + 1}]
        if {$position ne $expected || $polarity ni {0 1}} {
            parse_miss $number "flop $position with polarity $polarity, expected position $expected and polarity 0 or 1"
            continue
        }
        dict lappend view_flops $chain [list $name $polarity]
        continue
    }
    if {[llength $fields] != 2} {
        parse_miss $number "not understood: $line"
        continue
    }
    set value [lindex $fields 1]
    switch -- $key {
        design - chains {
            if {$chain ne "" || [dict exists $declared $key]} {
                parse_miss $number "$key out of place"
            }
            dict set declared $key $value
        }
        chain {
            if {$value ne [dict size $view]} {
                parse_miss $number "chain $value follows chain [expr {[dict size $view] - 1}]"
            }
            set chain $value
            dict set view $chain {}
            dict set view_flops $chain {}
        }
        clock - scan_in - scan_out - out_polarity - flops {
            if {$chain eq "" || [dict exists $view $chain $key] || [llength [dict get $view_flops $chain]]} {
                parse_miss $number "$key out of place"
                continue
            }
            dict set view $chain $key $value
        }
        default {
            parse_miss $number "not understood: $line"
        }
    }
}

if {$readable} {
    if {![dict exists $declared design] || [dict get $declared design] ne [setting TOP]} {
        miss "$view_name does not name the design [setting TOP]"
    }
    if {![dict exists $declared chains] || [dict get $declared chains] != [dict size $view]} {
        miss "$view_name declares [expr {[dict exists $declared chains] ? [dict get $declared chains] : "no"}] chains and holds [dict size $view]"
    }
}
dict for {index chain} $view {
    foreach key {clock scan_in scan_out out_polarity flops} {
        if {![dict exists $chain $key]} {
            miss "chain $index of $view_name has no $key line"
            dict set view $index $key ""
        }
    }
    set listed [llength [dict get $view_flops $index]]
    if {[dict get $view $index flops] ne $listed} {
        miss "chain $index of $view_name declares [dict get $view $index flops] flip-flops and lists $listed"
    }
}

# ---- chains of the netlist -------------------------------------------------------
# Traced against the shift direction, from each scan output and then from
# the SI pin of each flip-flop found, back through buffers and inverters to
# the QN output or input port that drives it. Each step gives the kind of
# source, the source and the number of inverters on the way.
proc scan_source {net} {
    set inversions 0
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            return [list none "" $inversions]
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName] $inversions]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return [list none "" $inversions]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$driver getMTerm] getName] eq "QN"} {
            return [list flop $inst $inversions]
        }
        if {![repeater $inst]} {
            return [list cell "[$inst getName] ($master)" $inversions]
        }
        if {[regexp {^(INV|CKINV)} $master]} {
            incr inversions
        }
        set net [[$inst findITerm A] getNet]
    }
    return [list none "" $inversions]
}

proc plain {name} {
    return [string map {\\ ""} $name]
}

set netlist {}
set taken   {}
for {set index 0} {[$block findBTerm "scan_out\[$index\]"] ne "NULL"} {incr index} {
    set port "scan_out\[$index\]"
    lassign [scan_source [[$block findBTerm $port] getNet]] kind source inversions
    set out_inversions $inversions
    set backward {}
    while {$kind eq "flop"} {
        set inst $source
        if {[dict exists $taken $inst]} {
            set source [plain [$inst getName]]
            miss "$port: $source is reached twice"
            break
        }
        dict set taken $inst $index
        lassign [scan_source [[$inst findITerm SI] getNet]] kind source inversions
        lappend backward [list $inst $inversions]
    }

    # Polarity in shift order: the inverters into each flip-flop, and the
    # QN output of every flip-flop before it.
    set flops  {}
    set clocks {}
    set parity 1
    foreach entry [lreverse $backward] {
        lassign $entry inst inversions
        set parity [expr {($parity ^ 1 ^ $inversions) & 1}]
        lappend flops [list [plain [$inst getName]] $parity]
        dict set clocks [clock_root [$inst findITerm CLK]] 1
    }
    set start [expr {$kind eq "port" ? $source : [string trim "$kind $source"]}]
    dict set netlist $index [dict create \
        clock        [join [dict keys $clocks] ,] \
        scan_in      $start \
        scan_out     $port \
        out_polarity [expr {(1 + $out_inversions) & 1}] \
        flops        $flops]
}

set off_chain {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [is_spare $inst]} continue
    if {![dict exists $taken $inst]} {
        lappend off_chain [plain [$inst getName]]
    }
}
if {[llength $off_chain]} {
    miss "[llength $off_chain] scan flip-flops of the netlist are on no chain, [lindex $off_chain 0] among them"
}

# ---- comparison ----------------------------------------------------------------------
if {[dict size $view] != [dict size $netlist]} {
    miss "$view_name holds [dict size $view] chains, the netlist [dict size $netlist]"
}

set rows {}
dict for {index chain} $view {
    if {![dict exists $netlist $index]} {
        miss "chain $index of $view_name is not in the netlist"
        continue
    }
    set traced [dict get $netlist $index]
    foreach key {clock scan_in scan_out out_polarity} {
        if {[dict get $chain $key] ne [dict get $traced $key]} {
            miss "chain $index: $key is '[dict get $chain $key]' in $view_name, '[dict get $traced $key]' in the netlist"
        }
    }
    set listed [dict get $view_flops $index]
    set found  [dict get $traced flops]
    if {[llength $listed] != [llength $found]} {
        miss "chain $index: [llength $listed] flip-flops in $view_name, [llength $found] in the netlist"
    }
    set differing 0
    set position  0
    foreach entry $listed other $found {
        incr position
        if {$entry eq $other} continue
        if {[incr differing] <= 3} {
            set texts [lmap flop [list $entry $other] {
                expr {[llength $flop] ? [format "%s polarity %s" {*}$flop] : "no flip-flop"}
            }]
            miss "chain $index position $position: [lindex $texts 0] in $view_name, [lindex $texts 1] in the netlist"
        }
    }
    if {$differing > 3} {
        miss "chain $index: [expr {$differing - 3}] more positions differ"
    }
    lappend rows [format "%5d  %-5s  %-13s  %-14s  %5d  %6d  %3s  %9d" $index [dict get $chain clock] \
        [dict get $chain scan_in] [dict get $chain scan_out] [llength $listed] [llength $found] \
        [dict get $chain out_polarity] $differing]
}

# ---- section -------------------------------------------------------------------------
set section [setting READ_BACK_SECTION]
set out [open $section.new w]
puts $out "Scan chain description $view_name against [file tail [setting STAGE_INPUT]]"
puts $out ""
puts $out [format "%-32s %8s %8s" "" "view" "netlist"]
puts $out [format "%-32s %8d %8d" "chains" [dict size $view] [dict size $netlist]]
puts $out [format "%-32s %8d %8d" "scan flip-flops on a chain" \
    [llength [concat {*}[dict values $view_flops]]] [dict size $taken]]
puts $out [format "%-32s %8s %8d" "scan flip-flops on no chain" "" [llength $off_chain]]
puts $out ""
puts $out "chain  clock  scan input     scan output     flops  traced  out  differing"
puts $out [join $rows \n]
puts $out ""
foreach text $misses {
    puts $out "MISS: $text"
}
puts $out [expr {[llength $misses] ? "RESULT scan: [llength $misses] miss(es)" : "RESULT scan: pass"}]
close $out
file rename -force $section.new $section
