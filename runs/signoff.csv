name,figure,value
sandnes_ild,bench_fetch_cycles_per_window,1
sandnes_ild,bench_fetch_latency_cycles,5
sandnes_ild,bench_fill_cycles_per_line,2
sandnes_ild,cell_area_um2,4299.06
sandnes_ild,core_area_um2,18102.4
sandnes_ild,die_area_um2,19323.4
sandnes_ild,excepted_endpoints,0
sandnes_ild,exceptions,2
sandnes_ild,hold_slack_ns,0.005691
sandnes_ild,period_ns,1.25
sandnes_ild,power_mw,96.3885
sandnes_ild,setup_slack_ns,0.05322
sandnes_ild,synth_cells,25707
sandnes_ild,timed_endpoints,19322
sandnes_ild,wire_length_um,308899
sandnes_ild_b,bench_fetch_cycles_per_window,1
sandnes_ild_b,bench_fetch_latency_cycles,5
sandnes_ild_b,bench_fill_cycles_per_line,2
sandnes_ild_b,cell_area_um2,4299.06
sandnes_ild_b,core_area_um2,18102.4
sandnes_ild_b,die_area_um2,19323.4
sandnes_ild_b,excepted_endpoints,0
sandnes_ild_b,exceptions,2
sandnes_ild_b,hold_slack_ns,0.006857
sandnes_ild_b,period_ns,1.25
sandnes_ild_b,power_mw,96.5756
sandnes_ild_b,setup_slack_ns,0.057148
sandnes_ild_b,synth_cells,26159
sandnes_ild_b,timed_endpoints,19342
sandnes_ild_b,wire_length_um,322026
