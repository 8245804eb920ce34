# ============================================================================
# pins.tcl : block pins from the pin order file
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] checks.tcl]

# ---- edges -------------------------------------------------------------------
# South and north pins sit on M5, east and west pins on M4. Each edge gives
# up the stretch in front of a macro that is flush with it, with a margin.
set die  [$block getDieArea]
set core [$block getCoreArea]
set margin [um [setting PIN_MACRO_MARGIN]]

proc free_spans {edge} {
    global block core margin
    if {$edge in {south north}} {
        set spans [list [list [$core xMin] [$core xMax]]]
    } else {
        set spans [list [list [$core yMin] [$core yMax]]]
    }
    foreach inst [all_macros] {
        set box [$inst getBBox]
        switch $edge {
            south { set flush [expr {[$box yMin] == [$core yMin]}]; set lo [$box xMin]; set hi [$box xMax] }
            north { set flush [expr {[$box yMax] == [$core yMax]}]; set lo [$box xMin]; set hi [$box xMax] }
            west  { set flush [expr {[$box xMin] == [$core xMin]}]; set lo [$box yMin]; set hi [$box yMax] }
            east  { set flush [expr {[$box xMax] == [$core xMax]}]; set lo [$box yMin]; set hi [$box yMax] }
        }
        if {!$flush} continue
        set lo [expr {$lo - $margin}]
        set hi [expr {$hi + $margin}]
        set kept {}
        foreach span $spans {
            lassign $span a b
            if {$hi <= $a || $lo >= $b} {
                lappend kept $span
                continue
            }
            if {$lo > $a} { lappend kept [list $a $lo] }
            if {$hi < $b} { lappend kept [list $hi $b] }
        }
        set spans $kept
    }
    return $spans
}

# Places a list of ports evenly over the spans, between the given bounds,
# with one empty slot between interfaces.
proc spread {edge groups low high} {
    global block die
    set spans {}
    foreach span [free_spans $edge] {
        lassign $span a b
        set a [expr {max($a, $low)}]
        set b [expr {min($b, $high)}]
        if {$b > $a} { lappend spans [list $a $b] }
    }
    set length 0
    foreach span $spans { incr length [expr {[lindex $span 1] - [lindex $span 0]}] }
    set slots [expr {[llength [concat {*}$groups]] + [llength $groups] - 1}]
    if {$slots <= 0} return
    if {$length <= 0} {
        error "no room for pins on the $edge edge"
    }
    set step [expr {double($length) / $slots}]
    set slot 0
    foreach group $groups {
        foreach port $group {
            set offset [expr {($slot + 0.5) * $step}]
            foreach span $spans {
                lassign $span a b
                if {$offset < $b - $a} break
                set offset [expr {$offset - ($b - $a)}]
            }
            set along [expr {$a + $offset}]
            place_on_edge $edge $port $along
            incr slot
        }
        incr slot
    }
}

proc place_on_edge {edge port along} {
    global die
    switch $edge {
        south { set layer M5; set x $along;          set y [$die yMin] }
        north { set layer M5; set x $along;          set y [$die yMax] }
        west  { set layer M4; set x [$die xMin];     set y $along }
        east  { set layer M4; set x [$die xMax];     set y $along }
    }
    place_pin -pin_name $port -layer $layer -location [list [to_um $x] [to_um $y]] -force_to_die_boundary
}

# ---- placement by edge -------------------------------------------------------
set order [read_pin_order [setting PIN_ORDER]]
set gap   [um [setting PIN_CENTRE_GAP]]
foreach edge {south east north west} {
    if {![dict exists $order $edge]} continue
    set before {}
    set centre {}
    set after  {}
    foreach entry [dict get $order $edge] {
        lassign $entry name anchor ports
        if {$anchor eq "centre"} {
            set centre $ports
        } elseif {[llength $centre]} {
            lappend after $ports
        } else {
            lappend before $ports
        }
    }
    if {$edge in {south north}} {
        set middle [expr {([$core xMin] + [$core xMax]) / 2}]
        set low [$core xMin]; set high [$core xMax]
    } else {
        set middle [expr {([$core yMin] + [$core yMax]) / 2}]
        set low [$core yMin]; set high [$core yMax]
    }
    if {[llength $centre]} {
        set half [expr {[llength $centre] * $gap / 2}]
        spread $edge [list $centre] [expr {$middle - $half}] [expr {$middle + $half}]
        spread $edge $before $low [expr {$middle - $half - $gap}]
        spread $edge $after [expr {$middle + $half + $gap}] $high
    } else {
        spread $edge $before $low $high
    }
}

# ---- every port placed --------------------------------------------------------
check_pins [setting PIN_ORDER]
flow_fail "pin placement"

save_stage
