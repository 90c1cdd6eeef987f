# ============================================================================
# lane.toml : sign-off settings of the lane partition shared by both grades
# ============================================================================
#
# The configurations signoff/lane.toml (900 MHz, the release) and
# signoff/lane-1ghz.toml include this file with the specification's limits.

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

# The lane is tested where it stands, so the top's bench needs the dispatch
# buffer's macro model as well.
[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Every lane port faces a port block register in the top. The budgets come
# from the flat timing of the assembled unit, rebudgeted once. The first
# entry of each mode holds every port to the loosest budget, and the entries
# after it tighten each interface to its own.
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.020, 0.150]
output_ns = [0.0, 0.190]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5.0

[[timing.port]]
name      = "uop_*"
modes     = ["func"]
input_ns  = [0.015, 0.270]

[[timing.port]]
name      = "ldw_*"
modes     = ["func"]
input_ns  = [0.015, 0.240]

[[timing.port]]
name      = "msk_*"
modes     = ["func"]
input_ns  = [0.015, 0.265]

[[timing.port]]
name      = "std_credit"
modes     = ["func"]
input_ns  = [0.020, 0.150]

[[timing.port]]
name      = "rst_n"
modes     = ["func"]
input_ns  = [0.020, 0.210]

[[timing.port]]
name      = "scan_en"
modes     = ["func"]
input_ns  = [0.020, 0.210]

[[timing.port]]
name      = "scan_in*"
modes     = ["func"]
input_ns  = [0.020, 0.210]

[[timing.port]]
name      = "crd_*"
modes     = ["func"]
output_ns = [-0.035, 0.240]

[[timing.port]]
name      = "std_valid"
modes     = ["func"]
output_ns = [-0.060, 0.225]

[[timing.port]]
name      = "std_data*"
modes     = ["func"]
output_ns = [-0.060, 0.225]

[[timing.port]]
name      = "cmp_*"
modes     = ["func"]
output_ns = [-0.055, 0.235]

[[timing.port]]
name      = "done_*"
modes     = ["func"]
output_ns = [0.000, 0.235]

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [-0.090, 0.190]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.020, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5.0

[[timing.port]]
name      = "uop_*"
modes     = ["shift"]
input_ns  = [0.015, 4.0]

[[timing.port]]
name      = "ldw_*"
modes     = ["shift"]
input_ns  = [0.015, 4.0]

[[timing.port]]
name      = "msk_*"
modes     = ["shift"]
input_ns  = [0.015, 4.0]

[[timing.port]]
name      = "std_credit"
modes     = ["shift"]
input_ns  = [0.020, 4.0]

[[timing.port]]
name      = "rst_n"
modes     = ["shift"]
input_ns  = [0.020, 4.0]

[[timing.port]]
name      = "scan_en"
modes     = ["shift"]
input_ns  = [0.020, 4.0]

[[timing.port]]
name      = "scan_in*"
modes     = ["shift"]
input_ns  = [0.020, 4.0]

[[timing.port]]
name      = "crd_*"
modes     = ["shift"]
output_ns = [-0.035, 4.0]

[[timing.port]]
name      = "std_valid"
modes     = ["shift"]
output_ns = [-0.060, 4.0]

[[timing.port]]
name      = "std_data*"
modes     = ["shift"]
output_ns = [-0.060, 4.0]

[[timing.port]]
name      = "cmp_*"
modes     = ["shift"]
output_ns = [-0.055, 4.0]

[[timing.port]]
name      = "done_*"
modes     = ["shift"]
output_ns = [0.000, 4.0]

[[timing.port]]
name      = "scan_out*"
modes     = ["shift"]
output_ns = [-0.090, 4.0]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and chained after the first placement"
