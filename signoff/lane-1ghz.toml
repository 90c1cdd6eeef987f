# ============================================================================
# lane-1ghz.toml : sign-off configuration of the lane partition, 1 GHz grade
# ============================================================================

include = ["signoff/lane.limits.toml", "signoff/common/lane.toml"]
design  = "designs/lane-1ghz.json"

[files]
synth = "build/1ghz/lane/synth/vxu_lane.v"
def   = "build/1ghz/lane/final/vxu_lane.def"
gds   = "build/1ghz/lane/final/vxu_lane.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/lane_func.sdc"]
vars = { VXU_GRADE = "1ghz" }

[[mode]]
name = "shift"
sdc  = ["constraints/lane_shift.sdc"]
vars = { VXU_GRADE = "1ghz" }

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# The workload run of the bench at the grade's period
[power]
workload = "test=workload,period_ns=1.0"

# ----------------------------------------------------------------------------
# Grade
# ----------------------------------------------------------------------------
# The grade's own target: clk at 1,000 ps or less
[[goal]]
figure = "period_ns"
max = 1.0

# ----------------------------------------------------------------------------
# Power goal of release 2.0
# ----------------------------------------------------------------------------
# A tenth off the power that the layout owns, on the workload at 1 GHz: at
# most 9.83 mW of non-macro power in a lane, where release 1.2 drew 10.919
# mW of it
[[goal]]
figure = "power_mw"
max = 30.20
