include = ["signoff/cdec_top.limits.toml", "signoff/cdec_top.bench.toml", "signoff/cdec_top.timing.toml", "signoff/cdec_top.layout.toml"]
design = "designs/cdec_top.json"
