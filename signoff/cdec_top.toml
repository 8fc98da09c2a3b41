include = ["signoff/cdec_top.limits.toml", "signoff/cdec_top.bench.toml", "signoff/cdec_top.modes.toml", "signoff/cdec_top.timing.toml", "signoff/cdec_top.layout.toml"]
design = "designs/cdec_top.json"

[files]
synth = "build/flow/cdec_top/results/asap7/cdec_top/base/1_2_yosys.v"
def = "build/flow/cdec_top/results/asap7/cdec_top/base/6_final.def"
gds = "build/flow/cdec_top/results/asap7/cdec_top/base/6_final.gds"
