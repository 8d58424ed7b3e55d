# Ring top level: wrap stations, configuration, token, PLL and clock root
kind = "block"
kit = "asap7"

# Ceiling: twice the planned 13,000 cells of the top's own logic
cells = 26000

# The core rail's 3% is shared: 2% at the top, 1% inside each stop.
# The PLL rail is held to 2% as well.
[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# PLL supply current, 5 mA at 0.70 V
[power.macro_mw]
fabric_pll = 3.5

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.8888
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ref_clk"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Line ports, timed against core_clk_out at its pin
[[timing.port]]
name = "rx*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]
against = "pin"

[[timing.port]]
name = "tx*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]
against = "pin"

# Management stream, timed against core_clk_out at its pin
[[timing.port]]
name = "mgmt_*"
modes = ["func"]
input_ns = [0.0, 0.480]
output_ns = [0.0, 0.480]
against = "pin"

# Throughput: every stop offers 0.087 cells per cycle
[[goal]]
figure = "bench_stop_cells_per_cycle"
min = 0.087

[[goal]]
figure = "bench_max_hop_load"
max = 0.70

[[goal]]
figure = "bench_dropped_cells"
max = 0

# Latency
[[goal]]
figure = "bench_ring_loop_cycles"
min = 20
max = 20

[[goal]]
figure = "bench_idle_latency_cycles"
max = 25
