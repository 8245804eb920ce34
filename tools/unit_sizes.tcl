# ============================================================================
# unit_sizes.tcl : synthesized cells of each unit, for the size plan
# ============================================================================

# The same libraries, rules and sources as the block's synthesis, with the
# unit borders kept for the count only. Logic is still optimised across them.
proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "synthesis setting $name is not set"
    }
    return $::env($name)
}

set_thread_count [setting SYNTH_THREADS]

# ---- libraries ---------------------------------------------------------------
read_liberty -dont_use [setting SYNTH_DONT_USE] {*}[setting SYNTH_LIBS]
read_liberty {*}[setting MACRO_LIBS]
read_lef {*}[setting SYNTH_LEFS]

# ---- design rules ------------------------------------------------------------
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_keep_hierarchy -all -across

# ---- sources -----------------------------------------------------------------
read_rtl -top [setting TOP] \
    -parameter TRACKER_ENTRIES=[setting TRACKER_ENTRIES] \
    {*}[setting RTL_FILES]

read_sdc -read_dir [setting SIGNOFF_SDC_DIR] [setting SYNTH_SDC]

set clock_gates [get_cells -hierarchical *.u_icg]
set_dont_touch $clock_gates

# ---- build and count -----------------------------------------------------------
synthesize -effort [setting SYNTH_EFFORT]

report_cell_usage > [setting UNIT_SIZES_REPORT]
