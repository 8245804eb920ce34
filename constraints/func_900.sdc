# ============================================================================
# func_900.sdc : functional mode constraints, 900 MHz grade
# ============================================================================

set its_grade 900
set its_mode  func
source [file join [file dirname [info script]] mode.tcl]
