name,figure,value
fea,bench_codewords_tallied_pct,100
fea,bench_trigger_latency_ns,14.514
fea,cell_area_um2,12595.4
fea,core_area_um2,29540.5
fea,die_area_um2,31057.1
fea,excepted_endpoints,1980
fea,exceptions,28
fea,hold_slack_ns,0.011911
fea,max_delays_ns,1
fea,period_ns,1
fea,power_mw,88.2354
fea,setup_slack_ns,0.009019
fea,synth_cells,72031
fea,timed_endpoints,59166
fea,wire_length_um,622300
fea_dead_lane,bench_codewords_tallied_pct,100
fea_dead_lane,bench_trigger_latency_ns,14.514
fea_dead_lane,cell_area_um2,12400.3
fea_dead_lane,core_area_um2,29540.5
fea_dead_lane,die_area_um2,31057.1
fea_dead_lane,excepted_endpoints,1988
fea_dead_lane,exceptions,28
fea_dead_lane,hold_slack_ns,0.001553
fea_dead_lane,max_delays_ns,1
fea_dead_lane,period_ns,1
fea_dead_lane,power_mw,89.5493
fea_dead_lane,setup_slack_ns,0.013025
fea_dead_lane,synth_cells,74872
fea_dead_lane,timed_endpoints,59254
fea_dead_lane,wire_length_um,658284
fea_flush_edge,bench_codewords_tallied_pct,100
fea_flush_edge,bench_trigger_latency_ns,14.514
fea_flush_edge,cell_area_um2,12988.5
fea_flush_edge,core_area_um2,29540.5
fea_flush_edge,die_area_um2,31057.1
fea_flush_edge,excepted_endpoints,1980
fea_flush_edge,exceptions,28
fea_flush_edge,hold_slack_ns,0.01062
fea_flush_edge,max_delays_ns,1
fea_flush_edge,period_ns,1
fea_flush_edge,power_mw,90.2639
fea_flush_edge,setup_slack_ns,0.009292
fea_flush_edge,synth_cells,72978
fea_flush_edge,timed_endpoints,59174
fea_flush_edge,wire_length_um,631056
fea_hold_recovery,bench_codewords_tallied_pct,100
fea_hold_recovery,bench_trigger_latency_ns,14.514
fea_hold_recovery,cell_area_um2,12372.1
fea_hold_recovery,core_area_um2,29540.5
fea_hold_recovery,die_area_um2,31057.1
fea_hold_recovery,excepted_endpoints,1980
fea_hold_recovery,exceptions,28
fea_hold_recovery,hold_slack_ns,0.005254
fea_hold_recovery,max_delays_ns,1
fea_hold_recovery,period_ns,1
fea_hold_recovery,power_mw,90.0203
fea_hold_recovery,setup_slack_ns,0.006346
fea_hold_recovery,synth_cells,72978
fea_hold_recovery,timed_endpoints,59174
fea_hold_recovery,wire_length_um,641417
fea_metal_slew,bench_codewords_tallied_pct,100
fea_metal_slew,bench_trigger_latency_ns,14.514
fea_metal_slew,cell_area_um2,12988.5
fea_metal_slew,core_area_um2,29540.5
fea_metal_slew,die_area_um2,31057.1
fea_metal_slew,excepted_endpoints,1980
fea_metal_slew,exceptions,28
fea_metal_slew,hold_slack_ns,0.010594
fea_metal_slew,max_delays_ns,1
fea_metal_slew,period_ns,1
fea_metal_slew,power_mw,90.2631
fea_metal_slew,setup_slack_ns,0.009321
fea_metal_slew,synth_cells,72031
fea_metal_slew,timed_endpoints,59166
fea_metal_slew,wire_length_um,630784
fea_port_slew,bench_codewords_tallied_pct,100
fea_port_slew,bench_trigger_latency_ns,14.514
fea_port_slew,cell_area_um2,12869.5
fea_port_slew,core_area_um2,29540.5
fea_port_slew,die_area_um2,31057.1
fea_port_slew,excepted_endpoints,1980
fea_port_slew,exceptions,28
fea_port_slew,hold_slack_ns,0.010463
fea_port_slew,max_delays_ns,1
fea_port_slew,period_ns,1
fea_port_slew,power_mw,90.26
fea_port_slew,setup_slack_ns,0.009332
fea_port_slew,synth_cells,72031
fea_port_slew,timed_endpoints,59166
fea_port_slew,wire_length_um,630158
fea_spares,bench_codewords_tallied_pct,100
fea_spares,bench_trigger_latency_ns,14.514
fea_spares,cell_area_um2,12988.5
fea_spares,core_area_um2,29540.5
fea_spares,die_area_um2,31057.1
fea_spares,excepted_endpoints,1980
fea_spares,exceptions,28
fea_spares,hold_slack_ns,0.010594
fea_spares,max_delays_ns,1
fea_spares,period_ns,1
fea_spares,power_mw,90.2631
fea_spares,setup_slack_ns,0.009321
fea_spares,synth_cells,72031
fea_spares,timed_endpoints,59166
fea_spares,wire_length_um,630765
