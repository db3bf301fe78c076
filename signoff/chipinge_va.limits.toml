kind = "block"
kit = "ihp-sg13g2"
cells = 48000

[limits]
ir_drop_pct = 0.4

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = "clk"
modes = ["func", "capture", "mbist"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = "tck"
modes = ["func", "shift", "capture", "mbist"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.24]

[[timing.port]]
name = "s_axis_*"
modes = ["func", "shift", "capture", "mbist"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 10
against = "mean"

[[timing.port]]
name = "m_axis_*"
modes = ["func", "shift", "capture", "mbist"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]
driver = "sg13g2_buf_4"
load_ff = 10
against = "mean"

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_2"
load_ff = 20
against = "mean"

[[timing.port]]
name = "tap_*"
modes = ["func", "shift", "capture", "mbist"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_2"
load_ff = 20
against = "mean"

[[goal]]
figure = "bench_step_cycles"
max = 600

# Outline at RTL freeze: four slices at 62%, three 30 um channels and the
# top's cells and SRAMs at 60%
[[goal]]
figure = "die_area_um2"
max = 7530000
