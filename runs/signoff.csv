name,figure,value
kafue_corr,bench_cycles_per_vector,28
kafue_corr,bench_latency_cycles,26
kafue_corr,cell_area_um2,9079.58
kafue_corr,core_area_um2,46764.2
kafue_corr,die_area_um2,48792.8
kafue_corr,excepted_endpoints,0
kafue_corr,exceptions,1
kafue_corr,hold_slack_ns,0.011284
kafue_corr,period_ns,0.943
kafue_corr,power_mw,144.368
kafue_corr,setup_slack_ns,0.010607
kafue_corr,synth_cells,60892
kafue_corr,timed_endpoints,34330
kafue_corr,wire_length_um,636664
kafue_corr_b,bench_cycles_per_vector,28
kafue_corr_b,bench_latency_cycles,26
kafue_corr_b,cell_area_um2,9079.58
kafue_corr_b,core_area_um2,46764.2
kafue_corr_b,die_area_um2,48792.8
kafue_corr_b,excepted_endpoints,0
kafue_corr_b,exceptions,1
kafue_corr_b,hold_slack_ns,0.011284
kafue_corr_b,period_ns,0.943
kafue_corr_b,power_mw,144.398
kafue_corr_b,setup_slack_ns,0.010614
kafue_corr_b,synth_cells,60716
kafue_corr_b,timed_endpoints,34332
kafue_corr_b,wire_length_um,637173
