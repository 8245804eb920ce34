# ============================================================================
# func.sdc : functional mode constraints
# ============================================================================

set its_mode func
source [file join [file dirname [info script]] mode.tcl]
