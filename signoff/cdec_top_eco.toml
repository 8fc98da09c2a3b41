include = ["signoff/cdec_top.limits.toml", "signoff/cdec_top.bench.toml", "signoff/cdec_top.timing.toml", "signoff/cdec_top.layout.toml"]
name = "cdec_top-eco"
design = "designs/cdec_top_eco.json"

[files]
synth = "build/flow/cdec_top_eco/results/asap7/cdec_top/base/1_2_yosys.v"
def = "build/flow/cdec_top_eco/results/asap7/cdec_top/base/7_eco.def"
gds = "build/flow/cdec_top_eco/results/asap7/cdec_top/base/7_eco.gds"

# The except list and the targets below are those of release 1.1's change on
# release 1.0's signed-off top. A new change in eco/ sets its own from its cone.
# The three gates that fed only the old next state of error_count_gray[7] are
# removed.
[frozen]
start = "build/flow/cdec_top/results/asap7/cdec_top/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["_12157_", "_12158_", "_12159_"]
reason = "the gates of the old next state of error_count_gray[7], left without a load by the change"

# Targets from the synthesized cone of error_count_gray[7]: 10 of its gates
# have no net of equal function in 1.0's database, and 3 gates of 1.0 lose
# their only load. Their pins touch 33 nets; the router may move up to 7
# neighbours aside.
[[goal]]
figure = "cells_added"
max = 10

[[goal]]
figure = "cells_removed"
max = 3

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 40
