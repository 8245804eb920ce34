# ============================================================================
# shift_900.sdc : scan shift mode constraints, 900 MHz grade
# ============================================================================

set its_grade 900
set its_mode  shift
source [file join [file dirname [info script]] mode.tcl]
