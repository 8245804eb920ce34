# ============================================================================
# clocks.tcl : clocks, uncertainty and transition limits
# ============================================================================

# ---- speed grade -------------------------------------------------------------
# One layout ships in two grades: the 1.1 GHz grade, which the layout is
# built for, and the 900 MHz long-life grade. Every mode file sets its_grade
# before it sources mode.tcl, so that a session that reads the files of both
# grades never carries one grade into the other. Only the functional clk
# period depends on the grade, with every bound that follows it.
set grade_clk_periods {1100 909 900 1111}
if {![info exists its_grade] || ![dict exists $grade_clk_periods $its_grade]} {
    error "its_grade must be set to a speed grade (1100 or 900) by the mode file"
}

# ---- periods by mode (ps) ----------------------------------------------------
if {$its_mode eq "func"} {
    set clk_period  [dict get $grade_clk_periods $its_grade]
    set pclk_period 10000
} else {
    set clk_period  10000
    set pclk_period 10000
}

create_clock -name clk  -period $clk_period  [its_match ports clk]
create_clock -name pclk -period $pclk_period [its_match ports pclk]

# ---- uncertainty -------------------------------------------------------------
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ---- transition limits -------------------------------------------------------
set_max_transition 100 [current_design]
set_max_transition -clock_path 60 [all_clocks]
