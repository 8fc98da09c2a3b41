include = ["signoff/cdec_top.limits.toml", "signoff/cdec_top.bench.toml", "signoff/cdec_top.modes.toml", "signoff/cdec_top.timing.toml", "signoff/cdec_top.layout.toml"]
name = "cdec_top-eco"
design = "designs/cdec_top_eco.json"

[files]
synth = "build/flow/cdec_top_eco/results/asap7/cdec_top/base/1_2_yosys.v"
def = "build/flow/cdec_top_eco/results/asap7/cdec_top/base/7_eco.def"
gds = "build/flow/cdec_top_eco/results/asap7/cdec_top/base/7_eco.gds"

# The frozen table and the targets below are those of release 2.1's change on
# release 2.0's routed top. A new change in eco/ sets its own from its plan.
# Release 2.1 was a metal-only change on spare cells, so every base layer, the
# placement, the clock tree and the pins stayed, and the change routed on M1
# to M5 with their vias alone.
[frozen]
start = "build/flow/cdec_top/results/asap7/cdec_top/base/6_final.def"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9"]

# Targets from the change's plan: the IDCODE version moves bit 28's captured
# value from 1 to 0 and bit 29's from 0 to 1. Each is the old next state of its
# register joined with the Capture-DR decode of IDCODE by one spare gate (an
# AND2 and an AO22 of one group). Their pins touch five nets of 2.0's top, the
# group's tie net and the two new outputs.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 8
