# ============================================================================
# func.sdc : functional mode constraints, 1.1 GHz grade
# ============================================================================

set its_grade 1100
set its_mode  func
source [file join [file dirname [info script]] mode.tcl]
