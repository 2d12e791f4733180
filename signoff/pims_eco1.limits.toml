kind = "block"
kit = "asap7"
cells = 76000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw = { fakeram_256x64 = 2.5 }

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = "mc_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.150]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = "mc_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.150]

# PORTS
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["cc_*"]
modes = ["func"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = ["tsv_*"]
modes = ["func"]
output_ns = [0.0, 0.625]

[[timing.port]]
name = ["pm_credit*"]
modes = ["func"]
input_ns = [0.0, 0.560]

[[timing.port]]
name = ["mc_req", "mc_we", "mc_addr*", "mc_wdata*"]
modes = ["func"]
input_ns = [0.0, 2.25]

[[timing.port]]
name = ["mc_ack", "mc_rdata*"]
modes = ["func"]
output_ns = [0.0, 2.25]

# TARGETS
[[goal]]
figure = "bench_uops_per_cycle"
min = 1.0

[[goal]]
figure = "bench_uop_latency_cycles"
max = 8

[[goal]]
figure = "die_area_um2"
max = 36450
