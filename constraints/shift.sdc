# ============================================================================
# shift.sdc : scan shift mode constraints
# ============================================================================

set its_mode shift
source [file join [file dirname [info script]] mode.tcl]
