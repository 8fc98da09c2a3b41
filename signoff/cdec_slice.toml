include = ["signoff/cdec_slice.limits.toml", "signoff/cdec_slice.bench.toml", "signoff/cdec_slice.modes.toml", "signoff/cdec_slice.timing.toml", "signoff/cdec_slice.layout.toml"]
design = "designs/cdec_slice.json"
