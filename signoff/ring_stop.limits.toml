# Stop partition, placed eight times in ring_top
kind = "block"
kit = "asap7"

# Ceiling: twice the planned 22,000 cells
cells = 44000

# The core rail's 3% is shared: 1% inside the stop, 2% at the top
[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# SRAM power for IR analysis
[power.macro_mw]
fakeram7_256x32 = 1.5
fakeram7_64x256 = 1.5
fakeregfile_128x64 = 1.5

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.8888
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]
