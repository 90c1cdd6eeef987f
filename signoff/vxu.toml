# ============================================================================
# vxu.toml : sign-off configuration of the unit top level, 900 MHz release
# ============================================================================

include = ["signoff/vxu.limits.toml", "signoff/common/vxu.toml"]
design  = "design.json"

[files]
synth = "build/vxu/synth/vxu.v"
def   = "build/vxu/final/vxu.def"
gds   = "build/vxu/final/vxu.gds"

# ----------------------------------------------------------------------------
# Lane partition
# ----------------------------------------------------------------------------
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
vars = { VXU_GRADE = "900mhz" }

[[mode]]
name = "shift"
sdc  = ["constraints/vxu_shift.sdc"]
vars = { VXU_GRADE = "900mhz" }

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# The workload run of the bench
[power]
workload = "test=workload"

# ----------------------------------------------------------------------------
# Power goal of release 1.3
# ----------------------------------------------------------------------------
# A tenth off the power that the layout owns, on the workload at 900 MHz:
# at most 7.58 mW of the top's own non-macro power. Release 1.2 drew 142.55
# mW, 134.13 mW of it in the four lanes and the dispatch buffer macros.
[[goal]]
figure = "power_mw"
max = 137.8
