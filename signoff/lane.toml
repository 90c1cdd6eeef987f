# ============================================================================
# lane.toml : sign-off configuration of the lane partition, 900 MHz release
# ============================================================================

include = ["signoff/lane.limits.toml", "signoff/common/lane.toml"]
design  = "designs/lane.json"

[files]
synth = "build/lane/synth/vxu_lane.v"
def   = "build/lane/final/vxu_lane.def"
gds   = "build/lane/final/vxu_lane.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/lane_func.sdc"]
vars = { VXU_GRADE = "900mhz" }

[[mode]]
name = "shift"
sdc  = ["constraints/lane_shift.sdc"]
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
# at most 8.78 mW of non-macro power in a lane. Release 1.2 drew 28.53 mW,
# 18.77 mW of it in the register file macros.
[[goal]]
figure = "power_mw"
max = 27.55
