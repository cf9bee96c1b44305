# Pass-shift stripe splitter, top level
kind = "block"
kit = "asap7"
cells = 28000

[limits]
ir_drop_pct = 1.8

[routing]
top_layer = "M7"
top_supply_layer = "M9"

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

# APB and TAP clocks
[[timing.clock]]
name = "pclk"
modes = ["func", "shift", "capture", "mbist"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "tck"
modes = ["func", "shift", "capture", "mbist"]
period_ns = 40.0
uncertainty_ns = [0.008, 0.027]

# Pixel link
[[timing.port]]
name = "pix_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]

# Beam links
[[timing.port]]
name = "beam*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.365]
output_ns = [0.0, 0.365]

# APB
[[timing.port]]
name = "apb_*"
modes = ["func", "mbist"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Throughput, latency and MBIST time
[[goal]]
figure = "bench_row_cycles"
max = 128

[[goal]]
figure = "row_rate_product"
value = "bench_row_cycles * bench_resampler_columns"
max = 1024

[[goal]]
figure = "bench_latency_cycles"
max = 14

[[goal]]
figure = "bench_mbist_cycles"
max = 19999

# Frozen block outline, 773.5 x 283.2 um, with 0.1% for the placement grid
[[goal]]
figure = "die_area_um2"
max = 219275
