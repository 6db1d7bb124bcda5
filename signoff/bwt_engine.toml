include = ["signoff/bwt_engine.limits.toml", "signoff/bwt_engine.shared.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/synth/bwt_engine.v"
def = "build/final.def"
gds = "build/bwt_engine.gds"
