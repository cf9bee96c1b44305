# Pass-shift stripe splitter, top level
include = ["signoff/pss_top.limits.toml", "signoff/pss_top.power.toml"]
design = "design.json"
patience = 3

# The lane views and the top's own results; a run on the placeholder abstract or on a kept copy names its
# files with -D
[vars]
lane_lef = "build/pss_lane/abstract/pss_lane.lef"
lane_slow = "build/pss_lane/abstract/pss_lane_slow.lib"
lane_typical = "build/pss_lane/abstract/pss_lane_typical.lib"
lane_fast = "build/pss_lane/abstract/pss_lane_fast.lib"
lane_gds = "build/pss_lane/finish/pss_lane.gds"
netlist = "build/pss_top/synth/pss_top.v"
top_def = "build/pss_top/finish/pss_top.def"
top_gds = "build/pss_top/gds/pss_top.gds"
power_workload = "+test=peak_mbist"
power_mode = "mbist"

[files]
synth = "$netlist"
def = "$top_def"
gds = "$top_gds"

# Hardened lanes and the macros inside them
[[macro]]
name = "pss_lane"
lef = "$lane_lef"
gds = "$lane_gds"
lib = { slow = "$lane_slow", typical = "$lane_typical", fast = "$lane_fast" }

[[macro]]
name = "fakeram_256x64"
lib = { typical = "build/kit/fakeram_256x64.lib" }
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
lib = { typical = "build/kit/fakeregfile_64x64.lib" }
model = ["tb/macros/fakeregfile_64x64.sv"]

# Modes, all from one constraint file that reads the mode's name
[[mode]]
name = "func"
sdc = ["constraints/pss_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pss_top.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/pss_top.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/pss_top.sdc"]

# Drivers and loads of every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Links and APB in the test modes, on the functional modes' budgets
[[timing.port]]
name = "pix_*"
modes = ["shift", "capture"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]

[[timing.port]]
name = "beam*"
modes = ["shift", "capture"]
input_ns = [0.0, 0.365]
output_ns = [0.0, 0.365]

[[timing.port]]
name = "apb_*"
modes = ["shift", "capture"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Core and APB resets, which scan drives through the synchronizers' bypass while shifting
[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_pct = [0.0, 40.0]

[[timing.port]]
name = "presetn"
modes = ["shift"]
input_pct = [0.0, 40.0]

# TAP, on 40% of the TCK period outside the block
[[timing.port]]
name = "tms"
input_pct = [0.0, 40.0]

[[timing.port]]
name = "tdi"
input_pct = [0.0, 40.0]

[[timing.port]]
name = "tdo*"
output_pct = [0.0, 40.0]

# Scan, on 20% of the shift period outside the block
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_pct = [0.0, 20.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_pct = [0.0, 20.0]

# Scan inserted after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's flops are swapped for scan flops after the floorplan and stitched after global placement; the RTL leaves the top chains open and ties their outputs low"

# Lockup latches of the top chains
[[allow]]
what = "latch"
names = ["scan_lockup_top_*"]
reason = "lockup latches where a top scan chain changes between clk and pclk, clocked by the launching clock and open while it is low"

# APB write data bits that no register has
[[allow]]
what = "unread_input"
names = ["apb_wdata[20]", "apb_wdata[21]", "apb_wdata[22]", "apb_wdata[23]", "apb_wdata[28]", "apb_wdata[29]",
  "apb_wdata[30]", "apb_wdata[31]"]
reason = "bits 23:20 and 31:28 are reserved in every register and ignored on write (specification, APB registers)"

# Scan data into the lanes
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_lane*.scan_in"]
modes = ["func", "capture", "mbist"]
reason = "the lanes' chains take scan data only while shifting; in the other modes scan_en is low and the data that their entry latches pass goes nowhere"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func", "mbist"]
reason = "the core and APB resets assert at once and release through two-flop synchronizers on their own clocks"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift", "capture"]
reason = "in test mode the core and APB resets bypass their synchronizers, so that scan controls them as data on the shift clock; at-speed capture holds them inactive"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "IEEE 1149.1 has the TAP follow TMS from the first TCK edge after TRST is released, so trst_n clears the TAP flops directly; the tester holds TMS high while it releases trst_n"

# Configuration snapshot, from pclk to clk and the status word back
[[crossing]]
scheme = "synchroniser"
from = ["u_snapshot.snap_req*"]
to = ["u_apb.u_req_sync.stage1*"]
reason = "snapshot request, a level held until acknowledged"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.snap_ack*"]
to = ["u_snapshot.u_ack_sync.stage1*"]
reason = "snapshot acknowledge, a level held until the request falls"

[[crossing]]
scheme = "qualified"
from = ["u_apb.shadow_*"]
reason = "the shadow registers change only while the request is high and the acknowledge low, and the core copies them after it has seen the acknowledge through its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_snapshot.status_*"]
reason = "the core holds its status word stable while it raises the request, and the APB side copies it after it has seen the request through its synchronizer"

# TAP commands to the MBIST controller and its responses back
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.cmd_req*"]
to = ["u_mbist.u_req_sync.stage1*"]
reason = "command request, a level held until acknowledged"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.tap_reset*"]
to = ["u_mbist.u_reset_sync.stage1*"]
reason = "TAP reset, a level that aborts a waiting or running MBIST run"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.cmd_ack*"]
to = ["u_tap.u_ack_sync.stage1*"]
reason = "command acknowledge, a level held until the request falls"

[[crossing]]
scheme = "qualified"
from = ["u_tap.cmd_data*"]
reason = "the TAP holds the command while its request is high, and the core takes it after it has seen the request through its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.response*"]
reason = "the core holds the response while its acknowledge is high, and the TAP takes it after it has seen the acknowledge through its synchronizer"

# Peak power: the higher of the two workloads, each over its steady window (specification, power), fed at
# the bumps. The lanes count with their own runs' power, which MBIST sets, and MBIST also sets the peak of
# the whole block. The streaming workload is measured with -D power_workload=test=workload -D power_mode=func.
[power]
workload = "$power_workload"
mode = "$power_mode"
from_ns = "peak_from_ns"
to_ns = "peak_to_ns"

# A fault that only a length check shows: the captured bits stay the same
[[fault]]
name = "idcode_length"
patch = "tests/faults/idcode_length.patch"
fails = "bench"
