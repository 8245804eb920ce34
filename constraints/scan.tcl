# ============================================================================
# scan.tcl : scan mode control and scan port budgets
# ============================================================================

# ---- mode control ------------------------------------------------------------
# The scan enable and the test mode are held at their mode's value: 0 for
# functional operation, 1 for shift, which also keeps the reset synchronizers
# released.
set scan_value [expr {$its_mode eq "shift" ? 1 : 0}]
set_case_analysis $scan_value [its_match ports scan_en]
set_case_analysis $scan_value [its_match ports scan_mode]

# ---- budgets -----------------------------------------------------------------
# Chains 0 to 14 shift on clk and chain 15 on pclk. Each scan port has 40%
# of its clock's period in either mode.
for {set chain 0} {$chain < 16} {incr chain} {
    if {$chain < 15} {
        set clock  clk
        set period $clk_period
    } else {
        set clock  pclk
        set period $pclk_period
    }
    set budget [expr {0.4 * $period}]
    its_budget $clock scan_in\[$chain\]  $budget
    its_budget $clock scan_out\[$chain\] $budget
}
