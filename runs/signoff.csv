name,figure,value
rc_cluster-r1,bench_channel_samples_per_kcycle,21333
rc_cluster-r1,bench_forward_latency_cycles,5
rc_cluster-r1,cell_area_um2,9427.08
rc_cluster-r1,core_area_um2,29118.8
rc_cluster-r1,die_area_um2,29194
rc_cluster-r1,excepted_endpoints,16
rc_cluster-r1,exceptions,4
rc_cluster-r1,hold_slack_ns,0.004367
rc_cluster-r1,period_ns,0.6788
rc_cluster-r1,power_mw,71.2311
rc_cluster-r1,setup_slack_ns,0.003791
rc_cluster-r1,synth_cells,49908
rc_cluster-r1,timed_endpoints,51652
rc_cluster-r1,wire_length_um,604205
rc_cluster-r2,bench_channel_samples_per_kcycle,21333
rc_cluster-r2,bench_forward_latency_cycles,5
rc_cluster-r2,cell_area_um2,9505.2
rc_cluster-r2,core_area_um2,27165
rc_cluster-r2,die_area_um2,27240.2
rc_cluster-r2,excepted_endpoints,16
rc_cluster-r2,exceptions,4
rc_cluster-r2,hold_slack_ns,0.006372
rc_cluster-r2,period_ns,0.6788
rc_cluster-r2,power_mw,71.229
rc_cluster-r2,setup_slack_ns,0.001846
rc_cluster-r2,synth_cells,49908
rc_cluster-r2,timed_endpoints,51652
rc_cluster-r2,wire_length_um,572754
rc_engine-r1,bench_channel_samples_per_kcycle,21333
rc_engine-r1,bench_forward_latency_cycles,5
rc_engine-r1,cell_area_um2,5498.74
rc_engine-r1,core_area_um2,24327.8
rc_engine-r1,die_area_um2,24390.6
rc_engine-r1,excepted_endpoints,16
rc_engine-r1,exceptions,4
rc_engine-r1,hold_slack_ns,0.006006
rc_engine-r1,period_ns,0.6788
rc_engine-r1,power_mw,56.7698
rc_engine-r1,setup_slack_ns,0.013831
rc_engine-r1,synth_cells,29395
rc_engine-r1,timed_endpoints,31096
rc_engine-r1,wire_length_um,271665
rc_engine-r2,bench_channel_samples_per_kcycle,21333
rc_engine-r2,bench_forward_latency_cycles,5
rc_engine-r2,cell_area_um2,5567.39
rc_engine-r2,core_area_um2,22695.5
rc_engine-r2,die_area_um2,22758.3
rc_engine-r2,excepted_endpoints,16
rc_engine-r2,exceptions,4
rc_engine-r2,hold_slack_ns,0.007652
rc_engine-r2,period_ns,0.6788
rc_engine-r2,power_mw,56.628
rc_engine-r2,setup_slack_ns,0.016538
rc_engine-r2,synth_cells,29395
rc_engine-r2,timed_endpoints,31096
rc_engine-r2,wire_length_um,276472
rhone_corr-r1,bench_channel_samples_per_kcycle,21333
rhone_corr-r1,bench_forward_latency_cycles,5
rhone_corr-r1,cell_area_um2,2920.08
rhone_corr-r1,core_area_um2,173551
rhone_corr-r1,die_area_um2,173953
rhone_corr-r1,excepted_endpoints,328
rhone_corr-r1,exceptions,12
rhone_corr-r1,hold_slack_ns,0.010282
rhone_corr-r1,max_delays_ns,0.6788
rhone_corr-r1,period_ns,0.6788
rhone_corr-r1,power_mw,352.564
rhone_corr-r1,setup_slack_ns,0.013812
rhone_corr-r1,synth_cells,11310
rhone_corr-r1,timed_endpoints,17196
rhone_corr-r1,wire_length_um,402690
rhone_corr-r2,bench_channel_samples_per_kcycle,21333
rhone_corr-r2,bench_forward_latency_cycles,5
rhone_corr-r2,cell_area_um2,2902.46
rhone_corr-r2,core_area_um2,163094
rhone_corr-r2,die_area_um2,163496
rhone_corr-r2,excepted_endpoints,277
rhone_corr-r2,exceptions,11
rhone_corr-r2,hold_slack_ns,0.009394
rhone_corr-r2,max_delays_ns,0.6788
rhone_corr-r2,period_ns,0.6788
rhone_corr-r2,setup_slack_ns,0.008505
rhone_corr-r2,synth_cells,11310
rhone_corr-r2,timed_endpoints,17196
rhone_corr-r2,wire_length_um,398629
