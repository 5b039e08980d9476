name,figure,value
sandnes_ild,bench_fetch_cycles_per_window,1
sandnes_ild,bench_fetch_latency_cycles,5
sandnes_ild,bench_fill_cycles_per_line,2
sandnes_ild,cell_area_um2,4173.82
sandnes_ild,core_area_um2,18200.2
sandnes_ild,die_area_um2,19394.6
sandnes_ild,excepted_endpoints,0
sandnes_ild,exceptions,2
sandnes_ild,hold_slack_ns,0.008678
sandnes_ild,period_ns,1.25
sandnes_ild,power_mw,96.4172
sandnes_ild,setup_slack_ns,0.170312
sandnes_ild,synth_cells,25917
sandnes_ild,timed_endpoints,19330
sandnes_ild,wire_length_um,313941
sandnes_ild_900,bench_fetch_cycles_per_window,1
sandnes_ild_900,bench_fetch_latency_cycles,5
sandnes_ild_900,bench_fill_cycles_per_line,2
sandnes_ild_900,cell_area_um2,4173.82
sandnes_ild_900,core_area_um2,18200.2
sandnes_ild_900,die_area_um2,19394.6
sandnes_ild_900,excepted_endpoints,0
sandnes_ild_900,exceptions,2
sandnes_ild_900,hold_slack_ns,0.008678
sandnes_ild_900,period_ns,1.111
sandnes_ild_900,power_mw,102.211
sandnes_ild_900,setup_slack_ns,0.051543
sandnes_ild_900,synth_cells,25917
sandnes_ild_900,timed_endpoints,19330
sandnes_ild_900,wire_length_um,313941
sandnes_ild_b,bench_fetch_cycles_per_window,1
sandnes_ild_b,bench_fetch_latency_cycles,5
sandnes_ild_b,bench_fill_cycles_per_line,2
sandnes_ild_b,cell_area_um2,4173.82
sandnes_ild_b,core_area_um2,18200.2
sandnes_ild_b,die_area_um2,19394.6
sandnes_ild_b,excepted_endpoints,0
sandnes_ild_b,exceptions,2
sandnes_ild_b,hold_slack_ns,0.008937
sandnes_ild_b,period_ns,1.25
sandnes_ild_b,power_mw,96.5949
sandnes_ild_b,setup_slack_ns,0.171704
sandnes_ild_b,synth_cells,25966
sandnes_ild_b,timed_endpoints,19350
sandnes_ild_b,wire_length_um,324286
sandnes_ild_b_900,bench_fetch_cycles_per_window,1
sandnes_ild_b_900,bench_fetch_latency_cycles,5
sandnes_ild_b_900,bench_fill_cycles_per_line,2
sandnes_ild_b_900,cell_area_um2,4173.82
sandnes_ild_b_900,core_area_um2,18200.2
sandnes_ild_b_900,die_area_um2,19394.6
sandnes_ild_b_900,excepted_endpoints,0
sandnes_ild_b_900,exceptions,2
sandnes_ild_b_900,hold_slack_ns,0.008937
sandnes_ild_b_900,period_ns,1.111
sandnes_ild_b_900,power_mw,102.411
sandnes_ild_b_900,setup_slack_ns,0.050375
sandnes_ild_b_900,synth_cells,25966
sandnes_ild_b_900,timed_endpoints,19350
sandnes_ild_b_900,wire_length_um,324286
