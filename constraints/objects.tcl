# ============================================================================
# objects.tcl : object queries that must match
# ============================================================================

# Every query of these files goes through its_match, so that a constraint
# whose pattern matches nothing stops the session instead of vanishing.
proc its_match {kind pattern args} {
    set found [get_$kind {*}$args $pattern]
    if {![llength $found]} {
        error "constraint query get_$kind $pattern matches nothing"
    }
    return $found
}

# ---- registers of one clock by instance name --------------------------------
proc its_registers {clock pattern} {
    set found {}
    foreach cell [all_registers -clock $clock -cells] {
        if {[string match $pattern [get_full_name $cell]]} {
            lappend found $cell
        }
    }
    if {![llength $found]} {
        error "no register of $clock matches $pattern"
    }
    return $found
}

# ---- port budget -------------------------------------------------------------
# Input and output delays of the ports that match, from the mean clock
# arrival at the registers, with no early margin.
proc its_budget {clock pattern budget} {
    set outside [at_mean_arrival $clock]
    set inputs  {}
    set outputs {}
    foreach port [its_match ports $pattern] {
        if {[get_property $port direction] eq "input"} {
            lappend inputs $port
        } else {
            lappend outputs $port
        }
    }
    if {[llength $inputs]} {
        set_input_delay  {*}$outside -min 0       $inputs
        set_input_delay  {*}$outside -max $budget $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$outside -min 0       $outputs
        set_output_delay {*}$outside -max $budget $outputs
    }
}
