name,figure,value
sifaka_rpe,bench_list_latency_cycles,45
sifaka_rpe,bench_pixels_per_kcycle,2000
sifaka_rpe,cell_area_um2,634329
sifaka_rpe,core_area_um2,1.5372e+06
sifaka_rpe,die_area_um2,1.6064e+06
sifaka_rpe,excepted_endpoints,10806
sifaka_rpe,exceptions,10
sifaka_rpe,hold_slack_ns,0.052317
sifaka_rpe,max_delays_ns,7.14
sifaka_rpe,period_ns,7.14
sifaka_rpe,power_mw,34.6202
sifaka_rpe,setup_slack_ns,0.112136
sifaka_rpe,synth_cells,31508
sifaka_rpe,timed_endpoints,31668
sifaka_rpe,wire_length_um,1.72341e+06
