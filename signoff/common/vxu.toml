# ============================================================================
# vxu.toml : sign-off settings of the unit top level shared by both grades
# ============================================================================
#
# The configurations signoff/vxu.toml (900 MHz, the release) and
# signoff/vxu-1ghz.toml include this file with the specification's limits.

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and chained after the first placement"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
# The responses are OKAY (00) or SLVERR (10), so their low bit is always 0.
[[allow]]
what   = "constant_output"
names  = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the AXI4-Lite block answers only OKAY or SLVERR, whose low bit is 0"

# Registers are word aligned, so the low two address bits select nothing.
[[allow]]
what   = "unread_input"
names  = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "the registers are 32-bit words and the low two address bits are ignored"

# ----------------------------------------------------------------------------
# Asynchronous inputs
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n", "aresetn"]
modes  = ["func"]
reason = "each reset is asserted asynchronously and released through its own two-flop synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "aresetn"]
modes  = ["shift"]
reason = "the reset synchronizers are on no scan chain, so shift leaves their structure as in functional mode"
