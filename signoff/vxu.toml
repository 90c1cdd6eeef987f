# ============================================================================
# vxu.toml : sign-off configuration of the unit top level
# ============================================================================

include = "signoff/vxu.limits.toml"
design  = "design.json"

[files]
synth = "build/vxu/synth/vxu.v"
def   = "build/vxu/final/vxu.def"
gds   = "build/vxu/final/vxu.gds"

# ----------------------------------------------------------------------------
# Macros and partitions
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

[[macro]]
name = "vxu_lane"
lef  = "build/lane/views/vxu_lane.lef"
gds  = "build/lane/final/vxu_lane.gds"
lib  = { slow = "build/lane/views/vxu_lane_slow.lib", typical = "build/lane/views/vxu_lane_typ.lib", fast = "build/lane/views/vxu_lane_fast.lib" }

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/vxu_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/vxu_shift.sdc"]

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

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
[power]
workload = "test=workload"
