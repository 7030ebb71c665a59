name,figure,value
sau_bank,bench_credit_after_reset_cycles,33
sau_bank,bench_fadd_one_word_cycles,175
sau_bank,bench_iadd_one_word_cycles,203
sau_bank,bench_iadd_two_words_cycles,203
sau_bank,bench_workload_updates_per_cycle,1
sau_bank,cell_area_um2,1679.43
sau_bank,core_area_um2,8405.98
sau_bank,die_area_um2,8648.64
sau_bank,excepted_endpoints,0
sau_bank,exceptions,2
sau_bank,hold_slack_ns,0.00292
sau_bank,period_ns,1.176
sau_bank,power_mw,37.7143
sau_bank,setup_slack_ns,0.005895
sau_bank,synth_cells,10680
sau_bank,timed_endpoints,11520
sau_bank,wire_length_um,129151
sau_ingress,bench_cycles,2084
sau_ingress,bench_updates_per_cycle,4
sau_ingress,cell_area_um2,3826.9
sau_ingress,core_area_um2,6977.75
sau_ingress,die_area_um2,7206.3
sau_ingress,excepted_endpoints,0
sau_ingress,exceptions,2
sau_ingress,hold_slack_ns,0.001519
sau_ingress,period_ns,1.176
sau_ingress,power_mw,7.93648
sau_ingress,setup_slack_ns,0.000861
sau_ingress,synth_cells,21291
sau_ingress,timed_endpoints,19860
sau_ingress,wire_length_um,219700
sau_top,bench_cycles,4268
sau_top,bench_skewed_updates_per_cycle,1.41
sau_top,bench_updates_per_cycle,4
sau_top,cell_area_um2,3613.29
sau_top,core_area_um2,68905.1
sau_top,die_area_um2,69513
sau_top,die_aspect_ratio,1.95157
sau_top,excepted_endpoints,6
sau_top,exceptions,8
sau_top,hold_slack_ns,0.009845
sau_top,max_delays_ns,1.176
sau_top,period_ns,1.176
sau_top,power_mw,160.919
sau_top,setup_slack_ns,0.013367
sau_top,synth_cells,13799
sau_top,timed_endpoints,22745
sau_top,wire_length_um,725057
