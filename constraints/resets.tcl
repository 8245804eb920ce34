# ============================================================================
# resets.tcl : asynchronous reset inputs
# ============================================================================

# Both resets assert asynchronously and are released through their own
# synchronizers, the only registers that the raw inputs reach. Each path is
# bounded instead of cut, so that a slow reset net still shows. The input
# delays only give the bounds a start.
set rst_input     [its_match ports rst_n]
set presetn_input [its_match ports presetn]
set_input_delay 0 -clock clk  $rst_input
set_input_delay 0 -clock pclk $presetn_input

# ---- rst_n to the core reset synchronizer ------------------------------------
# One clk period, so that the release is seen in the cycle that samples it.
set_max_delay $clk_period -ignore_clock_latency -from $rst_input -to [get_clocks clk]
# The removal check does not apply to an input asynchronous to the clock.
set_false_path -hold -from $rst_input

# ---- presetn to the APB reset synchronizer -----------------------------------
# One pclk period, for the same reason.
set_max_delay $pclk_period -ignore_clock_latency -from $presetn_input -to [get_clocks pclk]

# ---- presetn to the power-on clear synchronizer in the clk domain -----------
# One clk period, as for rst_n.
set_max_delay $clk_period -ignore_clock_latency -from $presetn_input -to [get_clocks clk]
# The removal check does not apply to an input asynchronous to either clock.
set_false_path -hold -from $presetn_input
