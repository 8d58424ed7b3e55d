# Stop partition sign-off
include = "signoff/ring_stop.limits.toml"
design = "designs/ring_stop.json"

[files]
synth = "build/ring_stop/1_synth.v"
odb = "build/ring_stop/6_final.odb"
gds = "build/ring_stop/6_final.gds"

# Memories
[[macro]]
name = "fakeram7_256x32"
model = ["views/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["views/fakeram7_64x256.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["views/fakeregfile_128x64.v"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/ring_stop/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ring_stop/shift.sdc"]
