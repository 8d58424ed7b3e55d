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

# PLL of the top's bench, in which the stop is tested
[[macro]]
name = "fabric_pll"
model = ["views/fabric_pll/fabric_pll.v"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/ring_stop/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ring_stop/shift.sdc"]

# Scan, stitched in the layout
# The RTL ties scan_out low, and each chain ends on a lockup latch.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added after synthesis"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each scan chain ends on a lockup latch that opens on the falling edge"

# Registers that synthesis replaced
[[retimed]]
registers = ["rsp_word0[3]"]
reason = "bit 3 of the response word is loaded with 1 by every response and has no reset, so synthesis replaced the register by a constant 1"

[[allow]]
what = "unread_input"
names = ["ring_in_header[47]"]
reason = "the slot header's spare bit, which no stop reads"

[[allow]]
what = "constant_output"
names = ["ring_out_header[47]"]
reason = "the slot header's spare bit, which every stop sends as 0"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the stop has no clock mux or test point, and keeps the port so that every level has the same scan interface"

# Port budgets of the partition, derived in the Constraints document
[[timing.port]]
name = "ring_*"
input_ns = [0.03, 0.45]
output_ns = [-0.03, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2

[[timing.port]]
name = "rx*"
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "tx*"
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "rst_n"
input_ns = [0.03, 0.25]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_*"
input_ns = [0.03, 0.4]
output_ns = [-0.03, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "stop_id*"
input_ns = [0.0, 0.1]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_R"
