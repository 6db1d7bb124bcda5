include = ["signoff/bwt_engine.limits.toml", "signoff/bwt_engine.shared.toml"]
design = "build/eco2/src/design.json"
patience = 3

# the patched RTL and bench of ECOs 1 and 2, the resynthesized patched RTL and the ECO's layout, all made by make eco2
[files]
synth = "build/eco2/synth/bwt_engine.v"
def = "build/eco2/final.def"
gds = "build/eco2/bwt_engine.gds"

# the reset notice and its returned copy, which take the place of the core's register reset in the
# crossing to the APB side
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.reset_notice", "u_apb_if.u_core_reset_sync.data_out"]
reason = "the core reset notice, held until the APB side returns it, and the returned copy, each through a two-flop synchronizer"

# ECO 2 on ECO 1: no start cell moves, and the clock tree keeps its cells and places
[frozen]
start = "build/eco1/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "u_apb_regs.settle*",
  "u_apb_regs.reset_notice*",
  "u_apb_regs.u_seen_sync.*",
  "_099850_",
  "_099851_",
  "_100070_",
  "_100071_",
  "_100072_",
  "_100121_",
  "_100918_",
  "_100920_",
  "_100921_",
  "_100922_",
  "_100923_",
  "_102383_",
  "_102385_",
  "_102386_",
  "_102387_",
  "_120257_",
  "_120258_",
  "_120259_",
  "_120260_",
  "_120342_",
  "_120353_",
  "_120354_",
  "_120355_",
  "_120356_",
  "_120357_",
  "_120358_",
  "_120359_",
  "_120360_",
  "_120361_",
  "_120362_",
  "_120363_",
  "_120364_",
  "_120365_",
  "_120366_",
  "_120367_",
  "_120368_",
  "_120369_",
  "_120370_",
  "_120371_",
  "_120372_",
  "_120373_",
  "_120374_",
  "_120375_",
  "_120376_",
  "_120377_",
  "_120535_",
  "_121141_",
  "_122689_",
  "_127996_",
  "_127997_",
  "_127998_",
  "_127999_",
  "_128000_",
  "_128001_",
  "_128002_",
  "_128016_",
  "_128017_",
  "_128018_",
  "_128019_",
  "_128020_",
  "_128021_",
  "_128022_",
  "_128023_",
  "_128024_",
  "_128025_",
  "_128026_",
  "_128027_",
  "_128028_",
  "_128029_",
  "_128030_",
  "_128031_",
  "_128032_",
  "_128033_",
  "_128034_",
  "_128035_",
  "_128036_",
  "_128037_",
  "_128038_",
  "_128039_",
  "_128040_",
  "_128041_",
  "_128042_",
  "_128043_",
  "_128044_",
  "_128045_",
  "_128046_",
  "_128047_",
  "_128048_",
  "_128049_",
  "_128050_",
  "_128051_",
  "_128052_",
  "_128053_",
  "_128054_",
  "_128055_",
  "_128056_",
  "_128057_",
  "_128058_",
  "_128059_",
  "_128060_",
  "_128061_",
  "_128062_",
  "_128063_",
  "_128064_",
  "_128065_",
  "_135850_",
  "_135851_",
  "_135854_",
  "_135855_",
  "_135856_",
  "_135857_",
  "_135858_",
  "_135859_",
  "_135862_",
  "_135863_",
  "_135866_",
  "_135867_",
  "_135868_",
  "_135869_",
  "_135870_",
  "_135871_",
  "_135872_",
  "_135873_",
  "_135874_",
  "_137222_",
  "_137223_",
  "_137237_",
  "_137238_",
  "_137239_",
  "_137240_",
  "_137241_",
  "_137242_",
  "_137243_",
  "_137285_",
  "_138286_",
  "_138287_",
  "_138288_",
  "_139045_",
  "_139046_",
  "_139047_",
  "_139048_",
  "_139049_",
  "_139050_",
  "_139051_",
  "_139052_",
  "_139053_",
  "_139054_",
  "_146461_",
  "_146462_",
  "_146463_",
  "_146464_",
  "_146501_",
  "_146504_",
  "_146505_",
  "_146715_",
  "_146716_",
  "_146717_",
  "_146718_",
  "_146719_",
  "_146758_",
  "_146761_",
  "_147023_",
  "_147024_",
  "_147025_",
  "_147026_",
  "_147027_",
  "_147051_",
  "_147052_",
  "_147058_",
  "_147362_",
  "_147769_",
  "_147770_",
  "_147771_",
  "_147772_",
  "_147773_",
  "_147774_",
  "_147775_",
  "_147776_",
  "_147777_",
  "_147778_",
  "_147779_",
  "_147780_",
  "_147781_",
  "_147782_",
  "_147783_",
  "_147784_",
  "_147785_",
  "_147786_",
  "_147787_",
  "_147788_",
  "_147789_",
  "_147790_",
  "_147791_",
  "_147792_",
  "_147793_",
  "_147794_",
  "_147796_",
  "_147797_",
  "_148355_",
  "_149756_",
  "_149757_",
  "_149758_",
  "_149945_",
  "_153725_",
  "_153727_",
  "_153728_",
  "_153729_",
  "_153730_",
  "_153731_",
  "_153732_",
  "_153733_",
  "_153734_",
  "_153735_",
  "_153736_",
  "_153737_",
  "_153738_",
  "_153739_",
  "_153740_",
  "_153741_",
  "_153757_",
  "_153770_",
  "_153771_",
  "_153772_",
  "_153773_",
  "_153774_",
  "_153775_",
  "_153776_",
  "_153777_",
  "_153778_",
  "_153779_",
  "_153780_",
  "_153781_",
  "_153782_",
  "_153783_",
  "_153784_",
  "_153785_",
  "_153786_",
  "_153787_",
  "_153788_",
  "_153798_",
  "_153799_",
  "_153800_",
  "_153801_",
  "_153802_",
  "_153803_",
  "_153976_",
  "_153977_",
  "_153978_",
  "_153979_",
  "_153980_",
  "_153981_",
  "_153982_",
  "_153983_",
  "_153984_",
  "_153985_",
  "_153986_",
  "_153987_",
  "_153988_",
  "_153989_",
  "_153990_",
  "_154034_",
  "_154138_",
  "_154208_",
  "_154268_",
  "_154343_",
  "_154344_",
  "_154426_",
  "_154427_",
  "_154428_",
  "_154429_",
  "_154430_",
  "_154431_",
  "_154432_",
  "_154433_",
  "_154434_",
  "_154435_",
  "_154436_",
  "_154437_",
  "_154438_",
  "_154439_",
  "_154440_",
  "_154516_",
  "_154517_",
  "_154518_",
  "_154519_",
  "_154520_",
  "_154528_",
  "_154565_",
  "_154566_",
  "_154567_",
  "_160264_",
  "_160265_",
  "_160266_",
  "_160267_",
  "_160268_",
  "_160269_",
  "_160270_",
  "_160271_",
  "_160272_",
  "_160273_",
  "_160274_",
  "_160275_",
  "_160276_",
  "_160277_",
  "_160278_",
  "_160279_",
  "_160280_",
  "_160281_",
  "_160282_",
  "_160283_",
  "_160629_",
  "_160747_",
  "_160748_",
  "_160805_",
  "_160806_",
  "_160914_",
  "_164294_",
  "load_slew100942",
  "load_slew100943",
  "load_slew101114",
  "load_slew101969",
]
reason = "the clock tree gains the 5 registers that the ECO adds (the reset notice, its returned copy's synchronizer and the two edges of refusal after it); the cells listed by name drove the old data inputs of the 77 changed registers and are removed, left without a load (eco/functional_eco.tcl writes their names to build/eco2/reports/removed_cells.txt)"

# ECO 2 targets against release 1.2 (ECO 1)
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
max = 400

[[goal]]
figure = "cells_resized"
max = 100

[[goal]]
figure = "nets_rerouted"
max = 2000

# 0.5% above 1.2's 79.752 mW and 16,461.5 um2
[[goal]]
figure = "power_mw"
max = 80.150

[[goal]]
figure = "cell_area_um2"
max = 16543.8
