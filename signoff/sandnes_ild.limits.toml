# Sandnes-ILD: the specification's limits, for the base and the B stepping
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
period_ns = 1.25                    # 800 MHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.038]     # hold, setup

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0                    # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.038]

# Ports in functional mode
[[timing.port]]
name = ["fill_*"]
modes = ["func"]
input_ns = [0.0, 0.56]              # fill and configuration packets
output_ns = [0.0, 0.56]             # fill_ready, held to the fill channel's budget

[[timing.port]]
name = ["fetch_*"]
modes = ["func"]
input_ns = [0.0, 0.62]

[[timing.port]]
name = ["dec_*"]
modes = ["func"]
output_ns = [0.0, 0.50]

[[timing.port]]
name = ["rsp_*"]
modes = ["func"]
output_ns = [0.0, 0.56]             # configuration response

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]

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

# Throughput and latency, from the workload's FIGURE lines
[[goal]]
figure = "bench_fill_cycles_per_line"
max = 2.0                           # 32 calculators per pass

[[goal]]
figure = "bench_fetch_cycles_per_window"
max = 1.0

[[goal]]
figure = "bench_fetch_latency_cycles"
max = 5

# Outline at the specified 53% starting utilization, from the frozen netlist
[[goal]]
figure = "die_area_um2"
max = 19400                         # die 19,323 um2 at the freeze, 1.3:1 gives 19,292
