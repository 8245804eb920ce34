# ============================================================================
# shift.sdc : scan shift mode constraints, 1.1 GHz grade
# ============================================================================

set its_grade 1100
set its_mode  shift
source [file join [file dirname [info script]] mode.tcl]
