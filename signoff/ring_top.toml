# Ring top level sign-off
include = "signoff/ring_top.limits.toml"
design = "design.json"

[vars]
stop_views = "build/ring_stop/views"

[files]
synth = "build/ring_top/1_synth.v"
odb = "build/ring_top/6_final.odb"
gds = "build/ring_top/6_final.gds"

# Memories inside the stops
[[macro]]
name = "fakeram7_256x32"
model = ["views/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["views/fakeram7_64x256.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["views/fakeregfile_128x64.v"]

# PLL black box
[[macro]]
name = "fabric_pll"
lef = "views/fabric_pll/fabric_pll.lef"
lib = { slow = "views/fabric_pll/fabric_pll_ss.lib", typical = "views/fabric_pll/fabric_pll_tt.lib", fast = "views/fabric_pll/fabric_pll_ff.lib" }
model = ["views/fabric_pll/fabric_pll.v"]

# Stop partition, hardened
# Early runs point stop_views at the abstract written from the placed stop.
[[macro]]
name = "ring_stop"
lef = "$stop_views/ring_stop.lef"
gds = "build/ring_stop/6_final.gds"
lib = { slow = "$stop_views/ring_stop_ss.lib", typical = "$stop_views/ring_stop_tt.lib", fast = "$stop_views/ring_stop_ff.lib" }

# Scan, stitched in the layout
# The top's own chains end on lockup latches, and the stops' chains are
# wired from the scan ports straight to their own.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added after synthesis"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each of the top's own scan chains ends on a lockup latch that opens on the falling edge"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/ring_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ring_top/shift.sdc"]

# Reference clock in shift mode, where the clock root passes scan_clk to the
# reference domain and the PLL still sees ref_clk
[[timing.clock]]
name = "ref_clk"
modes = ["shift"]
period_ns = 8.0
uncertainty_ns = [0.008, 0.030]

# Drivers and loads of every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Scan ports against the scan clock
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# Line and management ports keep their budgets in shift mode
[[timing.port]]
name = "rx*"
modes = ["shift"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name = "tx*"
modes = ["shift"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name = "mgmt_*"
modes = ["shift"]
input_ns = [0.0, 0.480]
output_ns = [0.0, 0.480]

# Coverage exclusions
[[coverage.exclude]]
module = "ring_pll_ctrl"
text = ["if (lock_lost) begin"]
reason = "The PLL model drops its lock only while its reset input is high, and ring_pll_ctrl raises that reset only from ref_rst_n, which also clears was_locked, or from this branch itself. No input of ring_top can therefore make the lock fall while the reference domain runs."
