# ------------------------------------------------------------------------------
# dse_block.toml
# Budgets, scan and crossings of the estimator
# ------------------------------------------------------------------------------
# Included by the configurations of the frozen design, of the ECO and of the
# 1597.44 MHz grade, which share the ports, macros and clocking. Each names
# its own modes.

# ------------------------------------------------------------------------------
# Port budgets beyond the specification's
# ------------------------------------------------------------------------------

# The scan ports carry no functional data, so in functional mode they get the
# pilot stream's budget. In scan shift the tester's budget of 4 ns holds for
# every port.
[[timing.port]]
name      = "scan_in*"
modes     = ["func"]
input_ns  = [0.0, 0.300]

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.300]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "Scan flops, chains and lockup latches are added in layout. The RTL ties scan_out low and leaves scan_in open."

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "Lockup latch where a chain passes from ring_clk flops to clk flops. It is open while ring_clk is low and holds the last ring bit for the next clk edge."

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "Core reset pin. It is asserted asynchronously and released by the two-flop synchronizer u_core_reset."

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
modes  = ["func"]
reason = "Ring reset pin. It is asserted asynchronously and released by the two-flop synchronizer u_ring_reset."

[[crossing]]
scheme = "other"
from   = ["rst_n", "ring_rst_n"]
modes  = ["shift"]
reason = "Test mode bypasses both reset synchronizers, and the tester drives the resets as inputs timed to the shift clocks."

# ------------------------------------------------------------------------------
# Crossings between ring_clk and clk
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.request"]
reason = "Four-phase write request from the ring node into the core, through u_ring_crossing.u_sync_request."

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_crossing.acknowledge"]
reason = "Four-phase acknowledge from the core back to the ring node, through u_ring_crossing.u_sync_acknowledge."

[[crossing]]
scheme = "synchroniser"
from   = ["u_core_reset.second_stage_n"]
reason = "Core reset status into the ring domain, through u_ring_crossing.u_sync_reset, so that the node refuses packets while the core is in reset."

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.request_kernel", "u_ring_node.request_address", "u_ring_node.request_data"]
reason = "Held write fields. They change only while the request is low, and the core captures them in the cycle after the synchronized request is seen."
