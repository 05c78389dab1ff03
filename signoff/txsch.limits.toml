# Kunene-TXSCH transmit scheduler: the specification's limits
kind = "block"
kit = "asap7"
cells = 100000                       # ceiling: twice the 50,000-instance estimate at WINDOW_DEPTH 48

[limits]
ir_drop_pct = 3                      # static drop per rail

[routing]
top_layer = "M7"                     # M8 and M9 carry power only

[power]
macro_mw.fakeregfile_128x64 = 1.2    # each context macro
macro_mw.fakeregfile_64x64 = 1.5     # snapshot macro

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.164                    # 859.375 MHz
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                     # 100 MHz scan shift
uncertainty_ns = [0.008, 0.035]

# PORTS, FUNCTIONAL MODE
[[timing.port]]
name = "reg_*"                       # register port, on reg_clk
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "fetch_*"                     # north edge
modes = ["func"]
input_ns = [0.0, 0.524]
output_ns = [0.0, 0.524]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "grant_*"                     # south edge
modes = ["func"]
input_ns = [0.0, 0.465]
output_ns = [0.0, 0.465]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"                           # west edge: doorbells, reset, scan
modes = ["func"]
input_ns = [0.0, 0.640]
output_ns = [0.0, 0.640]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# PORTS, SCAN SHIFT
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# THROUGHPUT
[[goal]]
figure = "bench_selections_per_kcycle"   # workload run, steady state
min = 1000

# OUTLINE, FROM RTL FREEZE
[[goal]]
figure = "die_area_um2"                  # 4:1 outline at 48% starting utilization of the frozen RTL, about 351 x 87.8 um
max = 30850
