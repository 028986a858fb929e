name,figure,value
sifaka_rpe,bench_list_latency_cycles,45
sifaka_rpe,bench_pixels_per_kcycle,2000
sifaka_rpe,cell_area_um2,634323
sifaka_rpe,core_area_um2,1.5372e+06
sifaka_rpe,die_area_um2,1.6064e+06
sifaka_rpe,excepted_endpoints,10806
sifaka_rpe,exceptions,10
sifaka_rpe,hold_slack_ns,0.06126
sifaka_rpe,max_delays_ns,7.14
sifaka_rpe,period_ns,7.14
sifaka_rpe,power_mw,34.6189
sifaka_rpe,setup_slack_ns,0.074895
sifaka_rpe,synth_cells,31508
sifaka_rpe,timed_endpoints,31668
sifaka_rpe,wire_length_um,1.72366e+06
sifaka_rpe_b,bench_list_latency_cycles,45
sifaka_rpe_b,bench_pixels_per_kcycle,2000
sifaka_rpe_b,cell_area_um2,641822
sifaka_rpe_b,core_area_um2,1.5372e+06
sifaka_rpe_b,die_area_um2,1.6064e+06
sifaka_rpe_b,excepted_endpoints,10842
sifaka_rpe_b,exceptions,10
sifaka_rpe_b,hold_slack_ns,0.071308
sifaka_rpe_b,max_delays_ns,7.14
sifaka_rpe_b,period_ns,7.14
sifaka_rpe_b,power_mw,34.0762
sifaka_rpe_b,setup_slack_ns,0.056796
sifaka_rpe_b,synth_cells,32619
sifaka_rpe_b,timed_endpoints,31786
sifaka_rpe_b,wire_length_um,1.76814e+06
