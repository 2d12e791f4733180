# 38,000 cells and 18 macros: every tool gets three times the stock time-out
patience = 3

[platform]
lef = ["build/flow/platform/lef/asap7_tech_m7.lef", "build/flow/platform/lef/cells/*.lef"]
gds = ["build/flow/platform/gds/*.gds"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/pims_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pims_shift.sdc"]

# PORT BUDGETS NOT IN THE LOCKED LIMITS
# Scan ports carry the channel budgets in func, since the first and last flop
# of each chain are functional registers.
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.625]

# In shift every port keeps its functional budget, and scan ports get 30% of
# the 10 ns shift period.
[[timing.port]]
name = ["cc_*"]
modes = ["shift"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = ["pm_credit*"]
modes = ["shift"]
input_ns = [0.0, 0.560]

[[timing.port]]
name = ["tsv_*"]
modes = ["shift"]
output_ns = [0.0, 0.625]

[[timing.port]]
name = ["mc_req", "mc_we", "mc_addr*", "mc_wdata*"]
modes = ["shift"]
input_ns = [0.0, 2.25]

[[timing.port]]
name = ["mc_ack", "mc_rdata*"]
modes = ["shift"]
output_ns = [0.0, 2.25]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 3.0]

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_0"]
reason = "lockup latch where scan chain 0 passes from the mc_clk flops to the clk flops"

[[allow]]
what = "constant_output"
names = ["mc_rdata[24]", "mc_rdata[25]", "mc_rdata[26]", "mc_rdata[27]", "mc_rdata[29]", "mc_rdata[31]"]
reason = "no register sets these read-data bits: the ID word's top byte is 0x50 and every other register is at most 24 bits wide"

# MACROS
[[macro]]
name = "fakeram_256x64"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into 16 chains by the flow after synthesis"

# POWER
[power]
workload = "test=workload"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_regport.request_level_reg", "u_regport.done_reg"]
reason = "register-port request and done levels of the four-phase handshake between mc_clk and clk"

[[crossing]]
scheme = "qualified"
from = ["u_regport.held_write_reg", "u_regport.held_addr[*]_reg", "u_regport.held_wdata[*]_reg", "response_rdata[*]_reg"]
reason = "request words and read data, held stable while the synchronized request or done level says so"

[[crossing]]
scheme = "reset"
from = ["rst_n", "mc_rst_n"]
modes = ["func"]
reason = "asynchronous resets into the two reset synchronizers"
