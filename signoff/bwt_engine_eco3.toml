include = ["signoff/bwt_engine.limits.toml", "signoff/bwt_engine.shared.toml"]
design = "build/eco3/src/design.json"
patience = 3

# the patched RTL and bench of ECOs 1 to 3, the resynthesized patched RTL and the ECO's layout, all made by make eco3
[files]
synth = "build/eco3/synth/bwt_engine.v"
def = "build/eco3/final.def"
gds = "build/eco3/bwt_engine.gds"

# the reset notice and its returned copy, which take the place of the core's register reset in the
# crossing to the APB side
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.reset_notice", "u_apb_if.u_core_reset_sync.data_out"]
reason = "the core reset notice, held until the APB side returns it, and the returned copy, each through a two-flop synchronizer"

# ECO 3 on ECO 2: no start cell moves, and the clock tree keeps its cells and places
[frozen]
start = "build/eco2/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "u_apb_if.notice_history*",
  "eco2_123883_",
  "eco2_123892_",
  "eco2_123893_",
  "eco2_124057_",
  "eco2_124058_",
  "eco2_124072_",
  "eco2_124613_",
  "eco2_141058_",
  "eco2_141059_",
  "eco2_141068_",
  "eco2_141069_",
  "eco2_141070_",
  "eco2_141071_",
  "eco2_141072_",
  "eco2_141073_",
  "eco2_141074_",
  "eco2_141075_",
  "eco2_141076_",
  "eco2_141077_",
  "eco2_141078_",
  "eco2_141079_",
  "eco2_141080_",
  "eco2_141081_",
  "eco2_141082_",
  "eco2_141083_",
  "eco2_141084_",
  "eco2_141085_",
  "eco2_141086_",
  "eco2_141087_",
  "eco2_141088_",
  "eco2_141089_",
  "eco2_141090_",
  "eco2_141091_",
  "eco2_141092_",
  "eco2_141093_",
  "eco2_141094_",
  "eco2_141095_",
  "eco2_141096_",
  "eco2_141097_",
  "eco2_141098_",
  "eco2_141099_",
  "eco2_141114_",
  "eco2_141115_",
  "eco2_141116_",
  "eco2_148408_",
  "eco2_148437_",
  "eco2_148438_",
  "eco2_148439_",
  "eco2_148440_",
  "eco2_148441_",
  "eco2_148442_",
  "eco2_148443_",
  "eco2_148444_",
]
reason = "the clock tree gains the 3 registers that the ECO adds (the history of the reset notice on the APB side); the cells listed by name drove the old data inputs of the 40 changed registers and are removed, left without a load (eco/functional_eco.tcl writes their names to build/eco3/reports/removed_cells.txt)"

# ECO 3 targets against release 1.3 (ECO 2)
[[goal]]
figure = "setup_slack_ns"
min = 0.100

[[goal]]
figure = "hold_slack_ns"
min = 0.010

[[goal]]
figure = "cells_added"
max = 100

[[goal]]
figure = "cells_removed"
max = 80

[[goal]]
figure = "cells_resized"
max = 20

[[goal]]
figure = "nets_rerouted"
max = 300

# 0.5% above 1.3's 79.76 mW and 16,468.8 um2
[[goal]]
figure = "power_mw"
max = 80.155

[[goal]]
figure = "cell_area_um2"
max = 16551.1
