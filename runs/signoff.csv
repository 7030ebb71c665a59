name,figure,value
sau_bank,bench_cycles,4268
sau_bank,bench_skewed_updates_per_cycle,1.41
sau_bank,bench_updates_per_cycle,4
sau_bank,cell_area_um2,1668.07
sau_bank,core_area_um2,8547.66
sau_bank,die_area_um2,8791.2
sau_bank,excepted_endpoints,0
sau_bank,exceptions,2
sau_bank,hold_slack_ns,-0.011592
sau_bank,period_ns,1.176
sau_bank,power_mw,76.9271
sau_bank,setup_slack_ns,-0.049114
sau_bank,synth_cells,10663
sau_bank,timed_endpoints,11466
sau_bank,wire_length_um,126249
