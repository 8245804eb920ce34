# ============================================================================
# read_back_spares.tcl : spare cell list against the routed layout
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] checks.tcl]

set misses {}
proc miss {text} {
    lappend ::misses $text
}

# ---- list ----------------------------------------------------------------------
# Every line other than a comment or a blank one is a known record, and the
# counts in the header agree with the records.
set view_file [setting READ_BACK_SPARES]
set view_name [file tail $view_file]
set listed    {}
set declared  {}
if {[catch {open $view_file} channel]} {
    miss "the spare list cannot be read: $channel"
    set lines {}
} else {
    set lines [split [read $channel] \n]
    close $channel
}
set number 0
foreach line $lines {
    incr number
    if {[regexp {^\s*(#.*)?$} $line]} continue
    set fields [regexp -all -inline {\S+} $line]
    switch -- [lindex $fields 0] {
        design -
        clusters -
        cells {
            if {[llength $fields] != 2} {
                miss "$view_name line $number: [lindex $fields 0] takes one value"
            }
            dict set declared [lindex $fields 0] [lindex $fields 1]
        }
        spare {
            if {[llength $fields] ni {7 8}} {
                miss "$view_name line $number: a spare record takes six values, or seven for a used spare"
                continue
            }
            lassign $fields - name master x y orientation cluster mark
            if {[llength $fields] == 8 && $mark ne "used"} {
                miss "$view_name line $number: unknown mark '$mark' of $name"
            }
            if {[dict exists $listed $name]} {
                miss "$view_name line $number: $name is listed twice"
            }
            dict set listed $name [list $master $x $y $orientation $cluster $mark]
        }
        default {
            miss "$view_name line $number: unknown record '[lindex $fields 0]'"
        }
    }
}
if {![dict exists $declared design] || [dict get $declared design] ne [setting TOP]} {
    miss "$view_name names no design or another one than [setting TOP]"
}
if {![dict exists $declared cells] || [dict get $declared cells] != [dict size $listed]} {
    miss "$view_name declares [expr {[dict exists $declared cells] ? [dict get $declared cells] : "no"}] cells and lists [dict size $listed]"
}
set listed_clusters [llength [lsort -unique [lmap {name record} $listed {lindex $record 4}]]]
if {![dict exists $declared clusters] || [dict get $declared clusters] != $listed_clusters} {
    miss "$view_name declares [expr {[dict exists $declared clusters] ? [dict get $declared clusters] : "no"}] clusters and lists $listed_clusters"
}

# ---- layout ----------------------------------------------------------------------
# Each spare of the routed database is listed once with its cell, location,
# orientation and cluster, and nothing else is listed. A spare whose output
# drives a net is marked used, and no other. Tie cells drive their tie nets
# and are never marked.
set found   0
set differing 0
set used    0
foreach inst [$block getInsts] {
    if {![is_spare $inst]} continue
    incr found
    set name [$inst getName]
    if {![dict exists $listed $name]} {
        miss "$name of the layout is not listed"
        continue
    }
    lassign [dict get $listed $name] master x y orientation cluster mark
    lassign [$inst getLocation] layout_x layout_y
    regexp {^spare_(\d+)_} $name -> layout_cluster
    set layout [list [[$inst getMaster] getName] [format %.3f [to_um $layout_x]] [format %.3f [to_um $layout_y]] \
        [$inst getOrient] [scan $layout_cluster %d]]
    set view [list $master [format %.3f $x] [format %.3f $y] $orientation [scan $cluster %d]]
    set driven ""
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" &&
            ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
            set driven [$net getName]
        }
    }
    if {[string match CORE_TIE* [[$inst getMaster] getType]]} {
        set driven ""
    }
    if {$driven ne ""} {
        incr used
    }
    if {$layout ne $view} {
        miss "$name: listed as $view, in the layout $layout"
        incr differing
    } elseif {$driven ne "" && $mark ne "used"} {
        miss "$name drives $driven in the layout, but is not marked used"
        incr differing
    } elseif {$driven eq "" && $mark eq "used"} {
        miss "$name is marked used, but its output drives no net in the layout"
        incr differing
    }
    dict unset listed $name
}
dict for {name record} $listed {
    miss "$name is listed but the layout has no such spare"
}

# ---- section ---------------------------------------------------------------------
set out [open [setting READ_BACK_SECTION] w]
puts $out "Spare cells: $view_name against the routed layout"
puts $out ""
puts $out [format "%-32s %8d" "spares in the layout" $found]
puts $out [format "%-32s %8d" "clusters listed" $listed_clusters]
if {$used} {
    puts $out [format "%-32s %8d" "spares used" $used]
}
puts $out [format "%-32s %8d" "spares differing" $differing]
puts $out ""
foreach text $misses {
    puts $out "MISS: $text"
}
puts $out "RESULT spares: [expr {[llength $misses] ? "[llength $misses] misses" : "pass"}]"
close $out
