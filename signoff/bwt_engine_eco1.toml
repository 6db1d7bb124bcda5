include = ["signoff/bwt_engine.limits.toml", "signoff/bwt_engine.shared.toml"]
design = "build/eco1/src/design.json"
patience = 3

# the patched RTL and bench, the resynthesized patched RTL and the ECO's layout, all made by make eco1
[files]
synth = "build/eco1/synth/bwt_engine.v"
def = "build/eco1/final.def"
gds = "build/eco1/bwt_engine.gds"

# ECO 1 on layout 8: no start cell moves, and the clock tree keeps its cells and places
[frozen]
start = "build/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "u_engine_control.block_cycles*",
  "u_engine_control.count_stamp*",
  "_120770_",
  "_120771_",
  "_120772_",
  "_120773_",
  "_120774_",
  "_136944_",
  "_136945_",
  "_136946_",
  "_136947_",
  "_136948_",
  "_136949_",
  "_136950_",
  "_136951_",
  "_136952_",
  "_136953_",
  "_136954_",
  "_136955_",
  "_136956_",
  "_138750_",
  "_138751_",
  "_138752_",
  "_140252_",
  "_140253_",
  "_140254_",
  "_140255_",
  "_140256_",
  "_140257_",
  "_140258_",
  "_140259_",
  "_140260_",
  "_140261_",
  "_140262_",
]
reason = "the clock tree gains the 64 registers that the ECO adds (the count and its stamp); the 32 cells listed by name drove the 1.1 data inputs of the completion register's bits 63:32 and are removed, left without a load (eco/functional_eco.tcl writes their names to build/eco1/reports/removed_cells.txt)"

# ECO 1 targets against release 1.1 (layout 8)
[[goal]]
figure = "setup_slack_ns"
min = 0.100

[[goal]]
figure = "hold_slack_ns"
min = 0.010

[[goal]]
figure = "cells_added"
max = 500

[[goal]]
figure = "cells_removed"
max = 200

[[goal]]
figure = "cells_resized"
max = 200

[[goal]]
figure = "nets_rerouted"
max = 2000

# 0.5% above 1.1's 79.691 mW and 16,400.5 um2
[[goal]]
figure = "power_mw"
max = 80.089

[[goal]]
figure = "cell_area_um2"
max = 16482.5

# the core reset crossing of 1.1 and 1.2; ECO 2 replaces it by the reset notice
[[crossing]]
scheme = "reset"
from = ["u_core_reset.stage4"]
reason = "the core's register reset, carried to the APB side through a two-flop synchronizer"
