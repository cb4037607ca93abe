name,figure,value
kafue_corr,bench_cycles_per_vector,28
kafue_corr,bench_latency_cycles,26
kafue_corr,cell_area_um2,9078.53
kafue_corr,core_area_um2,46764.2
kafue_corr,die_area_um2,48792.8
kafue_corr,excepted_endpoints,0
kafue_corr,exceptions,1
kafue_corr,hold_slack_ns,0.011539
kafue_corr,period_ns,0.943
kafue_corr,power_mw,144.369
kafue_corr,setup_slack_ns,0.014404
kafue_corr,synth_cells,60892
kafue_corr,timed_endpoints,34330
kafue_corr,wire_length_um,637008
kafue_corr_b,bench_cycles_per_vector,28
kafue_corr_b,bench_latency_cycles,26
kafue_corr_b,cell_area_um2,9297.04
kafue_corr_b,core_area_um2,46764.2
kafue_corr_b,die_area_um2,48792.8
kafue_corr_b,excepted_endpoints,0
kafue_corr_b,exceptions,2
kafue_corr_b,hold_slack_ns,-0.001151
kafue_corr_b,period_ns,0.943
kafue_corr_b,power_mw,146.042
kafue_corr_b,setup_slack_ns,0.000292
kafue_corr_b,synth_cells,61633
kafue_corr_b,timed_endpoints,28170
kafue_corr_b,wire_length_um,645393
