# ------------------------------------------------------------------------------
# dse_hold_window.toml
# Power of the delivered design over the traffic window
# ------------------------------------------------------------------------------

# The workload run enables the block at 32441.961 ns, when the CONTROL write
# that sets the enable bit takes effect, and ends at 46046.709 ns. Only the
# power check is run on this variant (make lp-window-power).
include = ["signoff/dse_hold.toml"]

[power]
from_ns = 32441.961
