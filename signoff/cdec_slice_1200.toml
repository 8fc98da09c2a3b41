include = ["signoff/cdec_slice_1200.limits.toml", "signoff/cdec_slice.bench.toml", "signoff/cdec_slice_1200.modes.toml", "signoff/cdec_slice.timing.toml", "signoff/cdec_slice.layout.toml"]
design = "designs/cdec_slice.json"
