name,figure,value
sifaka_rpe,bench_list_latency_cycles,45
sifaka_rpe,bench_pixels_per_kcycle,2000
sifaka_rpe,cell_area_um2,639462
sifaka_rpe,core_area_um2,1.5372e+06
sifaka_rpe,die_area_um2,1.6064e+06
sifaka_rpe,excepted_endpoints,10848
sifaka_rpe,exceptions,10
sifaka_rpe,hold_slack_ns,0.050649
sifaka_rpe,max_delays_ns,7.14
sifaka_rpe,period_ns,7.14
sifaka_rpe,power_mw,33.5054
sifaka_rpe,setup_slack_ns,0.053745
sifaka_rpe,synth_cells,31545
sifaka_rpe,timed_endpoints,31772
sifaka_rpe,wire_length_um,1.73057e+06
sifaka_rpe_a160,bench_list_latency_cycles,45
sifaka_rpe_a160,bench_pixels_per_kcycle,2000
sifaka_rpe_a160,cell_area_um2,648987
sifaka_rpe_a160,core_area_um2,1.5372e+06
sifaka_rpe_a160,die_area_um2,1.6064e+06
sifaka_rpe_a160,excepted_endpoints,10836
sifaka_rpe_a160,exceptions,10
sifaka_rpe_a160,hold_slack_ns,0.053031
sifaka_rpe_a160,max_delays_ns,6.25
sifaka_rpe_a160,period_ns,6.25
sifaka_rpe_a160,power_mw,39.769
sifaka_rpe_a160,setup_slack_ns,0.117189
sifaka_rpe_a160,synth_cells,31918
sifaka_rpe_a160,timed_endpoints,31736
sifaka_rpe_a160,wire_length_um,1.78831e+06
sifaka_rpe_b,bench_list_latency_cycles,45
sifaka_rpe_b,bench_pixels_per_kcycle,2000
sifaka_rpe_b,cell_area_um2,650256
sifaka_rpe_b,core_area_um2,1.5372e+06
sifaka_rpe_b,die_area_um2,1.6064e+06
sifaka_rpe_b,excepted_endpoints,10882
sifaka_rpe_b,exceptions,10
sifaka_rpe_b,hold_slack_ns,0.044278
sifaka_rpe_b,max_delays_ns,7.14
sifaka_rpe_b,period_ns,7.14
sifaka_rpe_b,power_mw,33.1982
sifaka_rpe_b,setup_slack_ns,0.106943
sifaka_rpe_b,synth_cells,32773
sifaka_rpe_b,timed_endpoints,31884
sifaka_rpe_b,wire_length_um,1.7667e+06
sifaka_rpe_b1,bench_list_latency_cycles,45
sifaka_rpe_b1,bench_pixels_per_kcycle,2000
sifaka_rpe_b1,cell_area_um2,650256
sifaka_rpe_b1,core_area_um2,1.5372e+06
sifaka_rpe_b1,die_area_um2,1.6064e+06
sifaka_rpe_b1,excepted_endpoints,10882
sifaka_rpe_b1,exceptions,10
sifaka_rpe_b1,hold_slack_ns,0.044247
sifaka_rpe_b1,max_delays_ns,7.14
sifaka_rpe_b1,period_ns,7.14
sifaka_rpe_b1,power_mw,33.1988
sifaka_rpe_b1,setup_slack_ns,0.10679
sifaka_rpe_b1,synth_cells,32767
sifaka_rpe_b1,timed_endpoints,31884
sifaka_rpe_b1,wire_length_um,1.76729e+06
