# ============================================================================
# redist.tcl : redistributor port budgets
# ============================================================================

# The far side of the core array sets this budget.
its_budget clk redist_* 610
