# ============================================================================
# write_def.tcl : DEF of a saved stage
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

write_def [setting STAGE_DEF]
