# ============================================================================
# its_common.toml : sign-off settings common to both speed grades
# ============================================================================

# ---- macros ------------------------------------------------------------
[[macro]]
name  = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeram_32x46"
model = ["models/fakeram_32x46.sv"]

# ---- port budgets of the project ---------------------------------------------
# Scan ports get 40% of their chain's clock period in both modes.
[[timing.port]]
name       = "scan_in*"
input_pct  = [0.0, 40.0]
driver     = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name       = "scan_out*"
output_pct = [0.0, 40.0]
load_ff    = 5.0

# The shift mode keeps the functional budgets.
[[timing.port]]
name      = "msi_*"
modes     = ["shift"]
input_ns  = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5.0

[[timing.port]]
name      = "axi_*"
modes     = ["shift"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5.0

[[timing.port]]
name      = "redist_*"
modes     = ["shift"]
input_ns  = [0.0, 0.610]
output_ns = [0.0, 0.610]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5.0

[[timing.port]]
name      = "apb_*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 5.0

# Clocks, resets and the scan controls have a driver and no budget.
[[timing.port]]
name   = "*"
driver = "BUFx2_ASAP7_75t_L"

# ---- scan ----------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the layout flow swaps in the scan flip-flops and stitches the chains"

# ---- crossings -------------------------------------------------------------------
# The resets are released through their own synchronizers in functional
# mode. In shift, scan_mode holds every synchronizer's output released.
[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
modes  = ["func"]
reason = "asynchronous reset inputs, each released through its_reset_sync"

[[crossing]]
scheme = "other"
from   = ["rst_n", "presetn"]
modes  = ["shift"]
reason = "scan_mode forces the synchronized resets released during shift"

# The APB request and its acknowledgment are a four-phase handshake.
[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_if.request_q*"]
reason = "APB request level into the clk domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.acknowledge_q*", "u_regs.core_ready_q*"]
reason = "acknowledgment and core-ready levels into the pclk domain"

# Held fields are stable from before the request (or acknowledgment) rises
# until the other side has answered, and are read only behind it.
[[crossing]]
scheme = "qualified"
from   = ["u_apb_if.xfer_*_q*"]
reason = "held request fields, read only in the cycle that serves the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.resp_*_q*"]
reason = "held response fields, loaded only at the edge that serves a request and stable while the acknowledgment is high"

# ---- structure ---------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["axi_awid", "axi_awlen", "axi_awsize", "axi_awburst", "axi_wlast", "axi_arburst",
          "axi_arid[1]", "axi_arid[2]", "axi_arid[3]",
          "axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]",
          "axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]"]
reason = "fixed by the specification: table writes are single 8-byte INCR beats with AWID 1, reads use ARID 0 or 1 and INCR bursts, and every address is 8-byte aligned"

[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]", "apb_pprot", "axi_rresp[0]", "axi_bresp[0]",
          "redist_ack_data[12]", "redist_ack_data[13]", "redist_ack_data[14]", "redist_ack_data[15]"]
reason = "ignored by the specification: registers are word-addressed with no protection check, bit 1 of RRESP and BRESP alone tells an error, and bits 15:12 of the acknowledgment are reserved"
