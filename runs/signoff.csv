name,figure,value
dsk_lane,bench_cycles,6953
dsk_lane,bench_latency_t0,49
dsk_lane,bench_latency_t1,49
dsk_lane,bench_latency_t2,49
dsk_lane,bench_latency_t3,49
dsk_lane,bench_samples_per_cycle,64
dsk_lane,cell_area_um2,7693.15
dsk_lane,core_area_um2,14685.7
dsk_lane,die_area_um2,15003.8
dsk_lane,excepted_endpoints,132
dsk_lane,exceptions,14
dsk_lane,hold_slack_ns,0.005628
dsk_lane,max_delays_ns,0.8
dsk_lane,period_ns,0.889
dsk_lane,power_mw,57.8316
dsk_lane,setup_slack_ns,0.013543
dsk_lane,synth_cells,51298
dsk_lane,timed_endpoints,24227
dsk_lane,wire_length_um,241623
dsk_lane_eco,bench_cycles,6953
dsk_lane_eco,bench_latency_t0,49
dsk_lane_eco,bench_latency_t1,49
dsk_lane_eco,bench_latency_t2,49
dsk_lane_eco,bench_latency_t3,49
dsk_lane_eco,bench_samples_per_cycle,64
dsk_lane_eco,cell_area_um2,7682.25
dsk_lane_eco,core_area_um2,14685.7
dsk_lane_eco,die_area_um2,15003.8
dsk_lane_eco,excepted_endpoints,120
dsk_lane_eco,exceptions,14
dsk_lane_eco,hold_slack_ns,0.005877
dsk_lane_eco,max_delays_ns,0.8
dsk_lane_eco,period_ns,0.889
dsk_lane_eco,power_mw,57.8163
dsk_lane_eco,setup_slack_ns,0.005281
dsk_lane_eco,synth_cells,51246
dsk_lane_eco,timed_endpoints,24190
dsk_lane_eco,wire_length_um,241965
dsk_top,bench_cycles,6953
dsk_top,bench_latency_t0,49
dsk_top,bench_latency_t1,49
dsk_top,bench_latency_t2,49
dsk_top,bench_latency_t3,49
dsk_top,bench_samples_per_cycle,64
dsk_top,cell_area_um2,3638.32
dsk_top,core_area_um2,78768.3
dsk_top,die_area_um2,79375.9
dsk_top,excepted_endpoints,1640
dsk_top,exceptions,14
dsk_top,hold_slack_ns,0.003402
dsk_top,max_delays_ns,0.8
dsk_top,period_ns,0.889
dsk_top,power_mw,255.848
dsk_top,setup_slack_ns,0.004495
dsk_top,synth_cells,21132
dsk_top,throughput_gsps,71.991
dsk_top,timed_endpoints,18240
dsk_top,wire_length_um,145138
dsk_top_eco,bench_cycles,6953
dsk_top_eco,bench_latency_t0,49
dsk_top_eco,bench_latency_t1,49
dsk_top_eco,bench_latency_t2,49
dsk_top_eco,bench_latency_t3,49
dsk_top_eco,bench_samples_per_cycle,64
dsk_top_eco,cell_area_um2,3644.66
dsk_top_eco,core_area_um2,78768.3
dsk_top_eco,die_area_um2,79375.9
dsk_top_eco,excepted_endpoints,1640
dsk_top_eco,exceptions,14
dsk_top_eco,hold_slack_ns,0.00635
dsk_top_eco,max_delays_ns,0.8
dsk_top_eco,period_ns,0.889
dsk_top_eco,power_mw,253.946
dsk_top_eco,setup_slack_ns,0.007276
dsk_top_eco,synth_cells,21165
dsk_top_eco,throughput_gsps,71.991
dsk_top_eco,timed_endpoints,18264
dsk_top_eco,wire_length_um,146655
dsk_top_irq,bench_cycles,6953
dsk_top_irq,bench_latency_t0,49
dsk_top_irq,bench_latency_t1,49
dsk_top_irq,bench_latency_t2,49
dsk_top_irq,bench_latency_t3,49
dsk_top_irq,bench_samples_per_cycle,64
dsk_top_irq,cell_area_um2,3644.97
dsk_top_irq,core_area_um2,78768.3
dsk_top_irq,die_area_um2,79375.9
dsk_top_irq,excepted_endpoints,1640
dsk_top_irq,exceptions,14
dsk_top_irq,hold_slack_ns,0.010348
dsk_top_irq,max_delays_ns,0.8
dsk_top_irq,period_ns,0.889
dsk_top_irq,power_mw,254.085
dsk_top_irq,setup_slack_ns,0.016273
dsk_top_irq,synth_cells,21203
dsk_top_irq,throughput_gsps,71.991
dsk_top_irq,timed_endpoints,18264
dsk_top_irq,wire_length_um,146327
