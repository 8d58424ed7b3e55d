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

[[allow]]
what = "unread_input"
names = [
  "mgmt_rx_data[32]", "mgmt_rx_data[33]", "mgmt_rx_data[34]", "mgmt_rx_data[35]", "mgmt_rx_data[36]", "mgmt_rx_data[37]", "mgmt_rx_data[38]", "mgmt_rx_data[39]",
  "mgmt_rx_data[40]", "mgmt_rx_data[41]", "mgmt_rx_data[42]", "mgmt_rx_data[43]", "mgmt_rx_data[44]", "mgmt_rx_data[45]", "mgmt_rx_data[46]", "mgmt_rx_data[47]",
  "mgmt_rx_data[48]", "mgmt_rx_data[49]", "mgmt_rx_data[50]", "mgmt_rx_data[51]", "mgmt_rx_data[52]", "mgmt_rx_data[53]", "mgmt_rx_data[54]", "mgmt_rx_data[55]",
  "mgmt_rx_data[56]", "mgmt_rx_data[57]", "mgmt_rx_data[58]", "mgmt_rx_data[59]", "mgmt_rx_data[60]", "mgmt_rx_data[61]", "mgmt_rx_data[62]", "mgmt_rx_data[63]",
]
reason = "bits 63 to 32 of both request beats are reserved and ignored (Interface, Management packets)"

[[allow]]
what = "constant_output"
names = [
  "mgmt_tx_data[33]", "mgmt_tx_data[34]", "mgmt_tx_data[35]", "mgmt_tx_data[36]", "mgmt_tx_data[37]", "mgmt_tx_data[38]", "mgmt_tx_data[39]", "mgmt_tx_data[40]",
  "mgmt_tx_data[41]", "mgmt_tx_data[42]", "mgmt_tx_data[43]", "mgmt_tx_data[44]", "mgmt_tx_data[45]", "mgmt_tx_data[46]", "mgmt_tx_data[47]", "mgmt_tx_data[48]",
  "mgmt_tx_data[49]", "mgmt_tx_data[50]", "mgmt_tx_data[51]", "mgmt_tx_data[52]", "mgmt_tx_data[53]", "mgmt_tx_data[54]", "mgmt_tx_data[55]", "mgmt_tx_data[56]",
  "mgmt_tx_data[57]", "mgmt_tx_data[58]", "mgmt_tx_data[59]", "mgmt_tx_data[60]", "mgmt_tx_data[61]", "mgmt_tx_data[62]", "mgmt_tx_data[63]",
]
reason = "bits 63 to 33 of beat 0 and 63 to 32 of beat 1 of a response are zero (Interface, Management packets)"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_pll.lock"]
reason = "the PLL's lock is asynchronous and has a synchronizer in each domain that reads it (Specification, Clocking)"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
reason = "core_rst_n clears the core reset synchronizer and the port gates asynchronously and is released through the synchronizer (Specification, Reset and start-up)"

[[crossing]]
scheme = "reset"
from = ["ref_rst_n"]
reason = "ref_rst_n clears the reference domain's reset synchronizer asynchronously and is released through it"

[[crossing]]
scheme = "reset"
from = ["u_pll.lock"]
reason = "a low lock clears the core reset synchronizer asynchronously, because the core clock may have stopped (Specification, Reset and start-up)"

[[crossing]]
scheme = "static"
from = ["u_stop*.ring_out_header[47]"]
reason = "the slot header's spare bit, which every stop sends as a constant 0"

[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func"]
reason = "the scan inputs reach only the scan flops' scan inputs, which are read only in shift mode"

[[crossing]]
scheme = "other"
from = ["u_pll_ctrl.pll_reset", "u_pll_ctrl.pll_div"]
modes = ["shift"]
reason = "in shift mode the clock root clocks the reference registers with scan_clk and they shift on chain 16, so the PLL's reset and div inputs, which its Liberty checks against ref_clk, take shift data; the PLL's output is not used in scan test"

[[crossing]]
scheme = "other"
from = ["scan_lockup_16"]
to = ["scan_out"]
modes = ["func"]
reason = "chain 16 ends in the reference domain, so its lockup latch is clocked by ref_clk; scan_out carries no data in functional mode, where func.sdc cuts it and scan_en holds every chain"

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

# The forwarded clock in each mode, with its master's period and uncertainty
[[timing.clock]]
name = "core_clk_out"
modes = ["func"]
period_ns = 0.8888
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "core_clk_out"
modes = ["shift"]
period_ns = 10.0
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
