# Dalianite-FSA limits

kind = "block"
kit = "ihp-sg13g2"
cells = 62000

# supply drop per rail
[limits]
ir_drop_pct = 3

# signal and grid layers
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# functional clocks
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.261]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 17.39
uncertainty_ns = [0.05, 0.522]

[[timing.clock]]
name = "clk_in"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "clk_nand"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

# scan shift clocks
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# ingest, West
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_2"
load_ff = 20

# channel streams, East
[[timing.port]]
name = "ch*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 5.5]
driver = "sg13g2_buf_2"
load_ff = 20

# die commands and status, North
[[timing.port]]
name = "seq_*"
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_2"
load_ff = 20

# AXI4-Lite, South
[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 7.0]
output_ns = [0.0, 7.8]
driver = "sg13g2_buf_2"
load_ff = 20

# clocks, resets and test ports
[[timing.port]]
name = "*"
modes = ["func"]
driver = "sg13g2_buf_2"
load_ff = 20

# every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 20

# plane-page fill and drain
[[goal]]
figure = "bench_fill_cycles"
max = 512

[[goal]]
figure = "bench_drain_cycles"
max = 1052

# outline fixed at RTL freeze: 2415.84 x 1610.28 um, 3:2 at 53% starting utilization
[[goal]]
figure = "die_area_um2"
min = 3890000
max = 3890400
