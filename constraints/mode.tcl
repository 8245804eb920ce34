# ============================================================================
# mode.tcl : common sequence of the mode files
# ============================================================================

# ---- corner role -------------------------------------------------------------
# The role comes from the timer's session (Tcl or environment); a session
# without it stops here, because the aging derate depends on it.
if {[info exists ::SIGNOFF_ROLE]} {
    set its_role $::SIGNOFF_ROLE
} elseif {[info exists ::env(SIGNOFF_ROLE)]} {
    set its_role $::env(SIGNOFF_ROLE)
} else {
    error "SIGNOFF_ROLE is not set (slow, typical or fast)"
}

set its_constraints [file dirname [info script]]

# ---- port budgets against the mean clock arrival at the registers ------------
source /opt/signoff/sdc.tcl

foreach part {objects clocks derate environment scan msi axi redist apb resets} {
    source [file join $its_constraints $part.tcl]
}
