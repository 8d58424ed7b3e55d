# Ring top level sign-off
include = "signoff/ring_top.limits.toml"
design = "design.json"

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
[[macro]]
name = "ring_stop"
lef = "build/ring_stop/views/ring_stop.lef"
gds = "build/ring_stop/6_final.gds"
lib = { slow = "build/ring_stop/views/ring_stop_ss.lib", fast = "build/ring_stop/views/ring_stop_ff.lib" }

# Modes
[[mode]]
name = "func"
sdc = ["constraints/ring_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ring_top/shift.sdc"]
