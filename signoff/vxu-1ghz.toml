# ============================================================================
# vxu-1ghz.toml : sign-off configuration of the unit top level, 1 GHz grade
# ============================================================================

include = ["signoff/vxu.limits.toml", "signoff/common/vxu.toml"]
design  = "designs/vxu-1ghz.json"

[files]
synth = "build/1ghz/vxu/synth/vxu.v"
def   = "build/1ghz/vxu/final/vxu.def"
gds   = "build/1ghz/vxu/final/vxu.gds"

# ----------------------------------------------------------------------------
# Lane partition
# ----------------------------------------------------------------------------
[[macro]]
name = "vxu_lane"
lef  = "build/1ghz/lane/views/vxu_lane.lef"
gds  = "build/1ghz/lane/final/vxu_lane.gds"
lib  = { slow = "build/1ghz/lane/views/vxu_lane_slow.lib", typical = "build/1ghz/lane/views/vxu_lane_typ.lib", fast = "build/1ghz/lane/views/vxu_lane_fast.lib" }
report = "build/1ghz/signoff/lane/report.json"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/vxu_func.sdc"]
vars = { VXU_GRADE = "1ghz" }

[[mode]]
name = "shift"
sdc  = ["constraints/vxu_shift.sdc"]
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
# most 8.52 mW of the top's own non-macro power, where release 1.2 drew
# 9.467 mW of it, and 30.20 mW for each lane
[[goal]]
figure = "power_mw"
max = 150.9
