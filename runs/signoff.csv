name,figure,value
rc_cluster,bench_channel_samples_per_kcycle,21333
rc_cluster,bench_forward_latency_cycles,5
rc_cluster,cell_area_um2,9397.22
rc_cluster,core_area_um2,29943.7
rc_cluster,die_area_um2,30020.9
rc_cluster,excepted_endpoints,16
rc_cluster,exceptions,4
rc_cluster,hold_slack_ns,0.006362
rc_cluster,period_ns,0.6788
rc_cluster,power_mw,71.6807
rc_cluster,setup_slack_ns,0.005465
rc_cluster,synth_cells,49603
rc_cluster,timed_endpoints,51644
rc_cluster,wire_length_um,582181
rc_engine,bench_channel_samples_per_kcycle,21333
rc_engine,bench_forward_latency_cycles,5
rc_engine,cell_area_um2,5429.75
rc_engine,core_area_um2,25423.9
rc_engine,die_area_um2,25489.5
rc_engine,excepted_endpoints,16
rc_engine,exceptions,4
rc_engine,hold_slack_ns,0.007916
rc_engine,period_ns,0.6788
rc_engine,power_mw,56.5748
rc_engine,setup_slack_ns,0.014725
rc_engine,synth_cells,29395
rc_engine,timed_endpoints,31096
rc_engine,wire_length_um,267929
rhone_corr,bench_channel_samples_per_kcycle,21333
rhone_corr,bench_forward_latency_cycles,5
rhone_corr,cell_area_um2,2945.55
rhone_corr,core_area_um2,178446
rhone_corr,die_area_um2,178859
rhone_corr,excepted_endpoints,412
rhone_corr,exceptions,10
rhone_corr,hold_slack_ns,0.009602
rhone_corr,max_delays_ns,0.6788
rhone_corr,period_ns,0.6788
rhone_corr,power_mw,354.053
rhone_corr,setup_slack_ns,0.008702
rhone_corr,synth_cells,11310
rhone_corr,timed_endpoints,17196
rhone_corr,wire_length_um,415829
