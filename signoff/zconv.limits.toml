# zconv.limits.toml : sign-off limits of the zconv block
kind  = "block"
kit   = "asap7"
cells = 100000          # planned size: twice the estimate of 50,000 placed cells

[limits]
ir_drop_pct = 2         # per rail

[routing]
top_layer        = "M7" # signals M1 to M7
top_supply_layer = "M9" # M8 and M9 carry power

[power]
macro_mw.fakeram_256x128   = 3.0
macro_mw.fakeregfile_64x64 = 1.0

# clocks by mode
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.8138          # 1.2288 GHz
uncertainty_ns = [0.008, 0.0245] # hold 8 ps, setup 3% of the period

[[timing.clock]]
name           = "cfg_clk"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 5.0             # scan shift at 200 MHz
uncertainty_ns = [0.008, 0.15]

# port budgets by interface, function mode
[[timing.port]]
name      = ["sin_*"]
modes     = ["func"]
input_ns  = [0.0, 0.330]
output_ns = [0.0, 0.330]

[[timing.port]]
name      = ["sout_*"]
modes     = ["func"]
input_ns  = [0.0, 0.410]
output_ns = [0.0, 0.410]

[[timing.port]]
name      = ["tap_*"]
modes     = ["func"]
input_ns  = [0.0, 0.285]
output_ns = [0.0, 0.285]

[[timing.port]]
name      = ["reg_*"]
modes     = ["func"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.410]
output_ns = [0.0, 0.410]

# port budgets, scan shift mode
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 1.5]
output_ns = [0.0, 1.5]

# drivers and loads, every mode
[[timing.port]]
name    = ["sout_*"]
load_ff = 10.0

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# throughput: one output beat every fifth cycle in the sustained workload
[[goal]]
figure = "bench_cycles_per_beat"
max    = 5.0

# frozen outline: 291.2 x 182.0 um box (1.6:1), L at 53% starting utilization
[[goal]]
figure = "die_area_um2"
max    = 53000.0
