name,figure,value
rc_cluster-r1,bench_channel_samples_per_kcycle,21333
rc_cluster-r1,bench_forward_latency_cycles,5
rc_cluster-r1,cell_area_um2,9397.22
rc_cluster-r1,core_area_um2,29943.7
rc_cluster-r1,die_area_um2,30020.9
rc_cluster-r1,excepted_endpoints,16
rc_cluster-r1,exceptions,4
rc_cluster-r1,hold_slack_ns,0.006362
rc_cluster-r1,period_ns,0.6788
rc_cluster-r1,power_mw,71.6807
rc_cluster-r1,setup_slack_ns,0.005465
rc_cluster-r1,synth_cells,49603
rc_cluster-r1,timed_endpoints,51644
rc_cluster-r1,wire_length_um,582181
rc_engine-r1,bench_channel_samples_per_kcycle,21333
rc_engine-r1,bench_forward_latency_cycles,5
rc_engine-r1,cell_area_um2,5429.75
rc_engine-r1,core_area_um2,25423.9
rc_engine-r1,die_area_um2,25489.5
rc_engine-r1,excepted_endpoints,16
rc_engine-r1,exceptions,4
rc_engine-r1,hold_slack_ns,0.007916
rc_engine-r1,period_ns,0.6788
rc_engine-r1,power_mw,56.5748
rc_engine-r1,setup_slack_ns,0.014725
rc_engine-r1,synth_cells,29395
rc_engine-r1,timed_endpoints,31096
rc_engine-r1,wire_length_um,267929
rhone_corr-r1,bench_channel_samples_per_kcycle,21333
rhone_corr-r1,bench_forward_latency_cycles,5
rhone_corr-r1,cell_area_um2,2945.55
rhone_corr-r1,core_area_um2,178446
rhone_corr-r1,die_area_um2,178859
rhone_corr-r1,excepted_endpoints,412
rhone_corr-r1,exceptions,10
rhone_corr-r1,hold_slack_ns,0.009602
rhone_corr-r1,max_delays_ns,0.6788
rhone_corr-r1,period_ns,0.6788
rhone_corr-r1,power_mw,354.053
rhone_corr-r1,setup_slack_ns,0.008702
rhone_corr-r1,synth_cells,11310
rhone_corr-r1,timed_endpoints,17196
rhone_corr-r1,wire_length_um,415829
