# Lakelet-CDEC slice partition, 1.2 GHz speed grade, from the specification
kind = "block"
kit = "asap7"
cells = 48000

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
modes = ["func", "capture", "mbist"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.028]

# 3% at 1.25 times the workload's power is 2.4% at that power, shared as 2.0% top and 0.4% slice
[limits]
ir_drop_pct = 0.4

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw = { fakeram7_64x256 = 5.0, fakeregfile_128x64 = 5.0 }

# slice outline at RTL freeze: 1.5:1 at 53% utilization of the routed slice (cells, taps and
# macros, 7,471 um2), rounded to half a point either way, with the 1.08 um core margin
[[goal]]
figure = "die_area_um2"
min = 14450.0
max = 14760.0
