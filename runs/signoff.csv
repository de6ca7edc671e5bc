name,figure,value
rc_cluster-r1,bench_channel_samples_per_kcycle,21333
rc_cluster-r1,bench_forward_latency_cycles,5
rc_cluster-r1,cell_area_um2,9575.63
rc_cluster-r1,core_area_um2,29118.8
rc_cluster-r1,die_area_um2,29194
rc_cluster-r1,excepted_endpoints,16
rc_cluster-r1,exceptions,4
rc_cluster-r1,hold_slack_ns,0.007919
rc_cluster-r1,period_ns,0.6788
rc_cluster-r1,power_mw,72.5975
rc_cluster-r1,setup_slack_ns,0.009887
rc_cluster-r1,synth_cells,52582
rc_cluster-r1,timed_endpoints,53968
rc_cluster-r1,wire_length_um,602862
rc_cluster-r2,bench_channel_samples_per_kcycle,21333
rc_cluster-r2,bench_forward_latency_cycles,5
rc_cluster-r2,cell_area_um2,9548.37
rc_cluster-r2,core_area_um2,27165
rc_cluster-r2,die_area_um2,27240.2
rc_cluster-r2,excepted_endpoints,16
rc_cluster-r2,exceptions,4
rc_cluster-r2,hold_slack_ns,0.006576
rc_cluster-r2,period_ns,0.6788
rc_cluster-r2,power_mw,72.5722
rc_cluster-r2,setup_slack_ns,0.009266
rc_cluster-r2,synth_cells,52582
rc_cluster-r2,timed_endpoints,53968
rc_cluster-r2,wire_length_um,596347
rc_engine-r1,bench_channel_samples_per_kcycle,21333
rc_engine-r1,bench_forward_latency_cycles,5
rc_engine-r1,cell_area_um2,5293.49
rc_engine-r1,core_area_um2,24327.8
rc_engine-r1,die_area_um2,24390.6
rc_engine-r1,excepted_endpoints,16
rc_engine-r1,exceptions,4
rc_engine-r1,hold_slack_ns,0.005725
rc_engine-r1,period_ns,0.6788
rc_engine-r1,power_mw,56.6971
rc_engine-r1,setup_slack_ns,0.013058
rc_engine-r1,synth_cells,29377
rc_engine-r1,timed_endpoints,31100
rc_engine-r1,wire_length_um,272196
rc_engine-r2,bench_channel_samples_per_kcycle,21333
rc_engine-r2,bench_forward_latency_cycles,5
rc_engine-r2,cell_area_um2,5279.33
rc_engine-r2,core_area_um2,22695.5
rc_engine-r2,die_area_um2,22758.3
rc_engine-r2,excepted_endpoints,16
rc_engine-r2,exceptions,4
rc_engine-r2,hold_slack_ns,0.006344
rc_engine-r2,period_ns,0.6788
rc_engine-r2,power_mw,56.7877
rc_engine-r2,setup_slack_ns,0.021505
rc_engine-r2,synth_cells,29377
rc_engine-r2,timed_endpoints,31100
rc_engine-r2,wire_length_um,270957
rhone_corr-r1,bench_channel_samples_per_kcycle,21333
rhone_corr-r1,bench_forward_latency_cycles,5
rhone_corr-r1,cell_area_um2,2866.44
rhone_corr-r1,core_area_um2,173551
rhone_corr-r1,die_area_um2,173953
rhone_corr-r1,excepted_endpoints,328
rhone_corr-r1,exceptions,12
rhone_corr-r1,hold_slack_ns,0.004916
rhone_corr-r1,max_delays_ns,0.6788
rhone_corr-r1,period_ns,0.6788
rhone_corr-r1,power_mw,358.69
rhone_corr-r1,setup_slack_ns,0.031215
rhone_corr-r1,synth_cells,10901
rhone_corr-r1,timed_endpoints,17224
rhone_corr-r1,wire_length_um,403677
rhone_corr-r2,bench_channel_samples_per_kcycle,21333
rhone_corr-r2,bench_forward_latency_cycles,5
rhone_corr-r2,cell_area_um2,2803.69
rhone_corr-r2,core_area_um2,163094
rhone_corr-r2,die_area_um2,163496
rhone_corr-r2,excepted_endpoints,328
rhone_corr-r2,exceptions,12
rhone_corr-r2,hold_slack_ns,0.009417
rhone_corr-r2,max_delays_ns,0.6788
rhone_corr-r2,period_ns,0.6788
rhone_corr-r2,power_mw,357.95
rhone_corr-r2,setup_slack_ns,0.019446
rhone_corr-r2,synth_cells,10901
rhone_corr-r2,timed_endpoints,17224
rhone_corr-r2,wire_length_um,400343
