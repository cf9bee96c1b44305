# Pass-shift stripe splitter, lane partition
kind = "block"
kit = "asap7"
cells = 52000

[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeregfile_64x64 = 2.0

# Core clock
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk"
modes = ["func", "capture", "mbist"]
period_ns = 0.90909
uncertainty_ns = [0.008, 0.027]

# Frozen lane outline at 53% utilization, 172.1 x 108.0 um, with 0.1% for the placement grid
[[goal]]
figure = "die_area_um2"
max = 18605
