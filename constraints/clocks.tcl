# ============================================================================
# clocks.tcl : clocks, uncertainty and transition limits
# ============================================================================

# ---- periods by mode (ps) ----------------------------------------------------
if {$its_mode eq "func"} {
    set clk_period  909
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
