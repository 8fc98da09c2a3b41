include = ["signoff/cdec_top.limits.toml", "signoff/cdec_top.bench.toml", "signoff/cdec_top.timing.toml", "signoff/cdec_top.layout.toml"]
name = "cdec_top-eco"
design = "designs/cdec_top_eco.json"

[files]
synth = "build/flow/cdec_top_eco/results/asap7/cdec_top/base/1_2_yosys.v"
def = "build/flow/cdec_top_eco/results/asap7/cdec_top/base/7_eco.def"
gds = "build/flow/cdec_top_eco/results/asap7/cdec_top/base/7_eco.gds"
