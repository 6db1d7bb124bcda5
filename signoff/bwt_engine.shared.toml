[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]
lef = "build/lef/fakeregfile_128x64.lef"

[[mode]]
name = "func"
sdc = ["constraints/bwt_engine.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bwt_engine.shift.sdc"]

# clocks and resets: the constraints drive every input through BUFx2
[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "pclk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "presetn"
driver = "BUFx2_ASAP7_75t_R"

# scan ports: idle in functional operation, a fifth of the 10 ns test period in shift
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.235]
output_ns = [0.0, 0.235]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8.0

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8.0

# functional ports keep their functional budgets during shift
[[timing.port]]
name = "fab_*"
modes = ["shift"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.53]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "desc_*"
modes = ["shift"]
input_ns = [0.0, 0.59]
output_ns = [0.0, 0.59]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8.0

[[timing.port]]
name = "cmpl_*"
modes = ["shift"]
input_ns = [0.0, 0.59]
output_ns = [0.0, 0.59]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8.0

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8.0

# crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous resets, each synchronized by a reset synchronizer in its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_if.reg_req", "u_apb_regs.reg_ack"]
reason = "request and acknowledge of the four-phase APB handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_if.reg_addr", "u_apb_if.reg_wdata", "u_apb_if.reg_write"]
reason = "held from the request's rise until the acknowledge returns"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.reg_rdata", "u_apb_regs.reg_error"]
reason = "held from the acknowledge's rise until the request falls"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement; the RTL ties scan_out low"

[[allow]]
what = "latch"
names = ["scan_lockup_latch"]
reason = "lockup latch between the APB and core segments of scan chain 0"

[power]
workload = "test=workload"
