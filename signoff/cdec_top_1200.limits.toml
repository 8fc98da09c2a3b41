# Lakelet-CDEC top level, 1.2 GHz speed grade, from the specification
kind = "block"
kit = "asap7"
cells = 32000

[timing]

# scan shift at 100 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# core clock, 1.2 GHz speed grade
[[timing.clock]]
name = "clk"
modes = ["func", "capture", "mbist", "tap"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.028]

# TAP clock, 50 MHz, asynchronous to clk
[[timing.clock]]
name = "tck"
modes = ["func", "shift", "capture", "mbist", "tap"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.028]

# L2 side
[[timing.port]]
name = "l2_*"
modes = ["func", "capture", "mbist", "tap"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# render-output side
[[timing.port]]
name = "rop*"
modes = ["func", "capture", "mbist", "tap"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# TAP pins
[[timing.port]]
name = ["tms", "tdi", "tdo"]
modes = ["func", "shift", "capture", "mbist", "tap"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# scan pins
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# clocks and resets
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# 3% at 1.25 times the workload's power is 2.4% at that power, shared as 2.0% top and 0.4% slice
[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeregfile_128x64 = 5.0 }

# one tile per 8 cycles at 8 gather lanes; the rate scales with the lane count
[[goal]]
figure = "tile_cycles_at_8_lanes"
value = "bench_cycles_per_tile * bench_gather_lanes / 8"
max = 8.0

# top outline at RTL freeze: 2:1 around one row of four slices, no larger than the frozen floorplan
[[goal]]
figure = "die_area_um2"
max = 92900.0
