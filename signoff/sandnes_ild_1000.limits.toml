# Sandnes-ILD 1 GHz grade: the specification's limits, for the D stepping.
# The outline, pins and goals are the base's; only the functional clock and its port budgets differ.
kind = "block"
kit = "asap7"
cells = 100000                      # ceiling: twice the planned 50,000

[limits]
ir_drop_pct = 3                     # static, per rail

[power]
macro_mw = { fakeram_256x64 = 3.0 } # every array accessed at once (array init)

[routing]
top_layer = "M7"                    # M1 to M7 signal
top_supply_layer = "M9"             # M8 and M9 power

# Clocks
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0                     # 1 GHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.038]     # hold, setup

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0                    # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.038]

# Ports in functional mode: each budget keeps its share of the period (x 1.0 / 1.25)
[[timing.port]]
name = ["fill_*"]
modes = ["func"]
input_ns = [0.0, 0.448]             # fill and configuration packets (560 ps at 800 MHz)
output_ns = [0.0, 0.448]            # fill_ready, held to the fill channel's budget

[[timing.port]]
name = ["fetch_*"]
modes = ["func"]
input_ns = [0.0, 0.496]             # fetch request (620 ps at 800 MHz)

[[timing.port]]
name = ["dec_*"]
modes = ["func"]
output_ns = [0.0, 0.400]            # decoder outputs (500 ps at 800 MHz)

[[timing.port]]
name = ["rsp_*"]
modes = ["func"]
output_ns = [0.0, 0.448]            # configuration response (560 ps at 800 MHz)

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.448]
output_ns = [0.0, 0.448]

# Ports in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Drivers and loads
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Throughput and latency, from the workload's FIGURE lines: the same cycles as at 800 MHz
[[goal]]
figure = "bench_fill_cycles_per_line"
max = 2.0                           # 32 calculators per pass

[[goal]]
figure = "bench_fetch_cycles_per_window"
max = 1.0

[[goal]]
figure = "bench_fetch_latency_cycles"
max = 5

# The base's outline
[[goal]]
figure = "die_area_um2"
max = 19400
