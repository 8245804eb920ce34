# ITS command processor: the specification's limits, tall-slot derivative at 900 MHz
kind = "block"
kit  = "asap7"
cells = 80000                           # twice the planned size of about 40,000 placed cells

[timing]
max_slew_ns = 0.100                     # data nets at SS

# ---- clocks ------------------------------------------------------------
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 1.111                 # 900 MHz at SS
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name           = "pclk"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.033]

# ---- port budgets, functional mode --------------------------------------
[[timing.port]]
name      = "msi_*"
modes     = ["func"]
input_ns  = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5.0

[[timing.port]]
name      = "axi_*"
modes     = ["func"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5.0

[[timing.port]]
name      = "redist_*"
modes     = ["func"]
input_ns  = [0.0, 0.610]
output_ns = [0.0, 0.610]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5.0

[[timing.port]]
name      = "apb_*"
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5.0

# The block's share of the specification's 3% per rail. The chip grid above
# the block keeps the other 1.5%, as the integration notes give it.
[limits]
ir_drop_pct = 1.5

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# The specification's macro power at 900 MHz
[power.macro_mw]
fakeram_256x64  = 1.2
fakeram7_64x256 = 2.0
fakeram7_256x32 = 0.5
fakeram_32x46   = 0.5

# ---- goals -------------------------------------------------------------
[[goal]]
figure = "bench_hit_throughput_pct"     # translations per 100 cycles, all hits
min    = 100

[[goal]]
figure = "bench_hit_latency_cycles"     # registered request to registered message
max    = 5

[[goal]]
figure = "die_area_um2"                 # 1:1.5, long edges west and east, at 53% starting utilization
max    = 20915

[[goal]]
figure = "die_aspect"                   # die height over width: the tall outline, 1:1.5
value  = "die_height_um / die_width_um"
min    = 1.49
max    = 1.51
