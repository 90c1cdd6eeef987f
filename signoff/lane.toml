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
