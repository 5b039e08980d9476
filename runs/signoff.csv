name,figure,value
sandnes_ild,bench_fetch_cycles_per_window,1
sandnes_ild,bench_fetch_latency_cycles,5
sandnes_ild,bench_fill_cycles_per_line,2
sandnes_ild,cell_area_um2,4182.19
sandnes_ild,core_area_um2,18200.2
sandnes_ild,die_area_um2,19394.6
sandnes_ild,excepted_endpoints,0
sandnes_ild,exceptions,2
sandnes_ild,hold_slack_ns,0.006678
sandnes_ild,period_ns,1.25
sandnes_ild,power_mw,73.0889
sandnes_ild,setup_slack_ns,0.222836
sandnes_ild,synth_cells,25923
sandnes_ild,timed_endpoints,19352
sandnes_ild,wire_length_um,324517
sandnes_ild_900,bench_fetch_cycles_per_window,1
sandnes_ild_900,bench_fetch_latency_cycles,5
sandnes_ild_900,bench_fill_cycles_per_line,2
sandnes_ild_900,cell_area_um2,4182.19
sandnes_ild_900,core_area_um2,18200.2
sandnes_ild_900,die_area_um2,19394.6
sandnes_ild_900,excepted_endpoints,0
sandnes_ild_900,exceptions,2
sandnes_ild_900,hold_slack_ns,0.006678
sandnes_ild_900,period_ns,1.111
sandnes_ild_900,power_mw,75.963
sandnes_ild_900,setup_slack_ns,0.08396
sandnes_ild_900,synth_cells,25923
sandnes_ild_900,timed_endpoints,19352
sandnes_ild_900,wire_length_um,324517
sandnes_ild_b,bench_fetch_cycles_per_window,1
sandnes_ild_b,bench_fetch_latency_cycles,5
sandnes_ild_b,bench_fill_cycles_per_line,2
sandnes_ild_b,cell_area_um2,4182.19
sandnes_ild_b,core_area_um2,18200.2
sandnes_ild_b,die_area_um2,19394.6
sandnes_ild_b,excepted_endpoints,0
sandnes_ild_b,exceptions,2
sandnes_ild_b,hold_slack_ns,0.008598
sandnes_ild_b,period_ns,1.25
sandnes_ild_b,power_mw,73.3029
sandnes_ild_b,setup_slack_ns,0.166205
sandnes_ild_b,synth_cells,26034
sandnes_ild_b,timed_endpoints,19372
sandnes_ild_b,wire_length_um,338042
sandnes_ild_b_900,bench_fetch_cycles_per_window,1
sandnes_ild_b_900,bench_fetch_latency_cycles,5
sandnes_ild_b_900,bench_fill_cycles_per_line,2
sandnes_ild_b_900,cell_area_um2,4182.19
sandnes_ild_b_900,core_area_um2,18200.2
sandnes_ild_b_900,die_area_um2,19394.6
sandnes_ild_b_900,excepted_endpoints,0
sandnes_ild_b_900,exceptions,2
sandnes_ild_b_900,hold_slack_ns,0.008598
sandnes_ild_b_900,period_ns,1.111
sandnes_ild_b_900,power_mw,76.2037
sandnes_ild_b_900,setup_slack_ns,0.027205
sandnes_ild_b_900,synth_cells,26034
sandnes_ild_b_900,timed_endpoints,19372
sandnes_ild_b_900,wire_length_um,338042
sandnes_ild_c,bench_fetch_cycles_per_window,1
sandnes_ild_c,bench_fetch_latency_cycles,5
sandnes_ild_c,bench_fill_cycles_per_line,2
sandnes_ild_c,cell_area_um2,4182.19
sandnes_ild_c,core_area_um2,18200.2
sandnes_ild_c,die_area_um2,19394.6
sandnes_ild_c,excepted_endpoints,0
sandnes_ild_c,exceptions,2
sandnes_ild_c,hold_slack_ns,0.007912
sandnes_ild_c,period_ns,1.25
sandnes_ild_c,power_mw,73.3625
sandnes_ild_c,setup_slack_ns,0.166392
sandnes_ild_c,synth_cells,26163
sandnes_ild_c,timed_endpoints,19434
sandnes_ild_c,wire_length_um,340487
sandnes_ild_c_900,bench_fetch_cycles_per_window,1
sandnes_ild_c_900,bench_fetch_latency_cycles,5
sandnes_ild_c_900,bench_fill_cycles_per_line,2
sandnes_ild_c_900,cell_area_um2,4182.19
sandnes_ild_c_900,core_area_um2,18200.2
sandnes_ild_c_900,die_area_um2,19394.6
sandnes_ild_c_900,excepted_endpoints,0
sandnes_ild_c_900,exceptions,2
sandnes_ild_c_900,hold_slack_ns,0.007912
sandnes_ild_c_900,period_ns,1.111
sandnes_ild_c_900,power_mw,76.2708
sandnes_ild_c_900,setup_slack_ns,0.027392
sandnes_ild_c_900,synth_cells,26163
sandnes_ild_c_900,timed_endpoints,19434
sandnes_ild_c_900,wire_length_um,340487
sandnes_ild_d,bench_fetch_cycles_per_window,1
sandnes_ild_d,bench_fetch_latency_cycles,5
sandnes_ild_d,bench_fill_cycles_per_line,2
sandnes_ild_d,cell_area_um2,4229.54
sandnes_ild_d,core_area_um2,18200.2
sandnes_ild_d,die_area_um2,19394.6
sandnes_ild_d,excepted_endpoints,0
sandnes_ild_d,exceptions,2
sandnes_ild_d,hold_slack_ns,0.008584
sandnes_ild_d,period_ns,1.25
sandnes_ild_d,power_mw,73.3478
sandnes_ild_d,setup_slack_ns,0.258137
sandnes_ild_d,synth_cells,25981
sandnes_ild_d,timed_endpoints,19482
sandnes_ild_d,wire_length_um,331013
sandnes_ild_d_1000,bench_fetch_cycles_per_window,1
sandnes_ild_d_1000,bench_fetch_latency_cycles,5
sandnes_ild_d_1000,bench_fill_cycles_per_line,2
sandnes_ild_d_1000,cell_area_um2,4229.54
sandnes_ild_d_1000,core_area_um2,18200.2
sandnes_ild_d_1000,die_area_um2,19394.6
sandnes_ild_d_1000,excepted_endpoints,0
sandnes_ild_d_1000,exceptions,2
sandnes_ild_d_1000,hold_slack_ns,0.008584
sandnes_ild_d_1000,period_ns,1
sandnes_ild_d_1000,power_mw,79.1519
sandnes_ild_d_1000,setup_slack_ns,0.066489
sandnes_ild_d_1000,synth_cells,25981
sandnes_ild_d_1000,timed_endpoints,19482
sandnes_ild_d_1000,wire_length_um,331013
