name,figure,value
sandnes_ild,bench_fetch_cycles_per_window,1
sandnes_ild,bench_fetch_latency_cycles,5
sandnes_ild,bench_fill_cycles_per_line,2
sandnes_ild,cell_area_um2,4079.91
sandnes_ild,core_area_um2,18126.8
sandnes_ild,die_area_um2,19318.9
sandnes_ild,excepted_endpoints,0
sandnes_ild,exceptions,2
sandnes_ild,hold_slack_ns,0.008786
sandnes_ild,period_ns,1.25
sandnes_ild,power_mw,96.2866
sandnes_ild,setup_slack_ns,0.076528
sandnes_ild,synth_cells,25707
sandnes_ild,timed_endpoints,19306
sandnes_ild,wire_length_um,319445
sandnes_ild_b,bench_fetch_cycles_per_window,1
sandnes_ild_b,bench_fetch_latency_cycles,5
sandnes_ild_b,bench_fill_cycles_per_line,2
sandnes_ild_b,cell_area_um2,4079.91
sandnes_ild_b,core_area_um2,18126.8
sandnes_ild_b,die_area_um2,19318.9
sandnes_ild_b,excepted_endpoints,0
sandnes_ild_b,exceptions,2
sandnes_ild_b,hold_slack_ns,0.008806
sandnes_ild_b,period_ns,1.25
sandnes_ild_b,power_mw,96.4868
sandnes_ild_b,setup_slack_ns,0.075994
sandnes_ild_b,synth_cells,26159
sandnes_ild_b,timed_endpoints,19326
sandnes_ild_b,wire_length_um,333763
