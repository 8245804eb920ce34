# ============================================================================
# derate.tcl : on-chip variation, aging and macro derates
# ============================================================================

# ---- aging at the slow corner ------------------------------------------------
set aging [expr {$its_role eq "slow" ? 0.04 : 0.0}]

# ---- cells and nets ----------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay [expr {1.05 + $aging}]
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ---- macros with a typical view only -----------------------------------------
set macro_cells [its_match lib_cells */fakeram*]
set_timing_derate -early -cell_delay 0.90 $macro_cells
set_timing_derate -late  -cell_delay [expr {1.10 + $aging}] $macro_cells
