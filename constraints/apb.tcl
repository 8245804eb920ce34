# ============================================================================
# apb.tcl : APB port budgets and the pclk to clk crossing
# ============================================================================

# ---- port budgets ------------------------------------------------------------
its_budget pclk apb_* 4000

# ---- crossing registers ------------------------------------------------------
# First stages of the two-flop synchronizers by sampling clock, and the held
# request and response words of the handshake.
set clk_first_stages  [its_registers clk  *sync_stage*0*]
set pclk_first_stages [its_registers pclk *sync_stage*0*]
set held_request      [its_registers pclk *xfer_*_q*]
set held_response     [its_registers clk  *resp_*_q*]

# ---- pclk to clk -------------------------------------------------------------
# The held request (write, address, write data, strobes) is stable from
# before the request rises until the acknowledgment returns. One clk period
# lets it settle before the synchronized request can select it.
set_max_delay $clk_period -ignore_clock_latency -from $held_request -to [get_clocks clk]
# A held word has no hold check.
set_false_path -hold -from $held_request -to [get_clocks clk]

# The request reaches its synchronizer within one clk period, so it is seen
# no earlier than the held word settles.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks pclk] -to $clk_first_stages
# An asynchronous sample has no hold check.
set_false_path -hold -from [get_clocks pclk] -to $clk_first_stages

# ---- clk to pclk -------------------------------------------------------------
# The held response (read data and error) is loaded only at the clk edge at
# which the acknowledgment rises, in reset too, and is stable until the next
# request is served. One pclk period is the least time before the
# synchronized acknowledgment selects it.
set_max_delay $pclk_period -ignore_clock_latency -from $held_response -to [get_clocks pclk]
# A held word has no hold check.
set_false_path -hold -from $held_response -to [get_clocks pclk]

# The acknowledgment and the core-ready level reach their synchronizers
# within one pclk period.
set_max_delay $pclk_period -ignore_clock_latency -from [get_clocks clk] -to $pclk_first_stages
# An asynchronous sample has no hold check.
set_false_path -hold -from [get_clocks clk] -to $pclk_first_stages
