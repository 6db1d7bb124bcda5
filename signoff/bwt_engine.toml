include = ["signoff/bwt_engine.limits.toml", "signoff/bwt_engine.shared.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/synth/bwt_engine.v"
def = "build/final.def"
gds = "build/bwt_engine.gds"

# the core reset crossing of 1.1 and 1.2; ECO 2 replaces it by the reset notice
[[crossing]]
scheme = "reset"
from = ["u_core_reset.stage4"]
reason = "the core's register reset, carried to the APB side through a two-flop synchronizer"
