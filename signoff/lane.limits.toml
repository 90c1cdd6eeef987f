# Shendi-VXU lane partition: the specification's limits

kind = "block"
kit = "asap7"
cells = 50000                       # twice the lane estimate of 25,000

[limits]
ir_drop_pct = 1.0                   # the lane's share of the 3% static drop

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_64x64 = 1.4    # estimate at 900 MHz

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

[[goal]]
figure = "die_area_um2"             # outline at RTL freeze: 54% utilization, 10,011 um2 on the site grid
max = 10050
