include = "signoff/pss_lane.limits.toml"
design = "designs/pss_lane.json"

[files]
synth = "build/pss_lane/synth/pss_lane.v"
def = "build/pss_lane/finish/pss_lane.def"
gds = "build/pss_lane/finish/pss_lane.gds"

# Kit macros with the project's models, and the kit's typical timing without its power groups
[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]
lib = { typical = "build/kit/fakeram_256x64.lib" }

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]
lib = { typical = "build/kit/fakeregfile_64x64.lib" }

# One constraint file serves every mode, which it takes from SIGNOFF_MODE
[[mode]]
name = "func"
sdc = ["constraints/pss_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pss_lane.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/pss_lane.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/pss_lane.sdc"]

# Port budgets of the hardened lane
# The lockup latches take and give the scan ports on the falling edge, so a scan port has half the
# period, of which the top takes 60%.
[[timing.port]]
name = "scan_in*"
input_pct = [0.0, 30.0]

[[timing.port]]
name = "scan_out*"
output_pct = [0.0, 30.0]

[[timing.port]]
name = "*"
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# Scan is stitched after placement, so the RTL has the ports with the outputs tied low
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and stitched by placement after the first global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches at each chain's entry and exit, which hold scan data across the lane boundary for half a period"

# Peak power: the higher of the two workloads, each over its steady window (specification, power)
# MBIST on every macro measured 38.5 mW a lane against 34.3 mW for checkerboard streaming, so it sets the
# peak and the IR drop. The streaming workload is measured with -D power_workload=test=workload
# -D power_mode=func.
[vars]
power_workload = "+test=peak_mbist"
power_mode = "mbist"

[power]
workload = "$power_workload"
mode = "$power_mode"
from_ns = "peak_from_ns"
to_ns = "peak_to_ns"
