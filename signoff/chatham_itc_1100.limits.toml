# Chatham-ITC sign-off limits of the 1.1 GHz speed grade, from the specification

kind = "block"
kit = "asap7"
cells = 98000                    # ceiling: twice the planned 49,000 cells

[limits]
ir_drop_pct = 3                  # static drop on each rail

[routing]
top_layer = "M7"                 # signals on M1 to M7
top_supply_layer = "M9"          # M8 and M9 carry power only

[power]
macro_mw.fakeram_256x64 = 4.4       # macro power scales with the clock
macro_mw.fakeram7_64x28 = 1.65

[timing]
max_delay_ns = 1.0               # longest bound on a crossing or an asynchronous input

# CLOCKS

[[timing.clock]]
name = "mc_clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "fab_clk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.010, 0.075]

[[timing.clock]]
name = "mc_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "fab_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.075]

# PORTS

[[timing.port]]
name = ["req_*", "rsp_*"]        # protection pipeline, adjacent: 40 and 45% of the period
modes = ["func"]
input_ns = [0.0, 0.364]
output_ns = [0.0, 0.409]
load_ff = 10

[[timing.port]]
name = ["miss_*", "fill_*"]      # MAC engine, across the controller: 55% of the period
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
load_ff = 20

[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 1.250]
output_ns = [0.0, 1.250]
load_ff = 10

[[timing.port]]
name = ["*"]                     # tester, scan shift at 100 MHz
modes = ["shift"]
input_ns = [0.0, 2.500]
output_ns = [0.0, 2.500]
load_ff = 10

[[timing.port]]
driver = "BUFx4_ASAP7_75t_R"     # every input, clocks too
load_ff = 10

# GOALS

[[goal]]
figure = "bench_hit_walks_per_kcycle"    # FIGURE hit_walks_per_kcycle, workload run
min = 1000

[[goal]]
figure = "bench_hit_latency_cycles"      # FIGURE hit_latency_cycles, workload run
max = 6

[[goal]]
figure = "die_area_um2"                  # outline fixed at RTL freeze: 156.222 x 250.020 um
max = 39059
