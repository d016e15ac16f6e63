name,figure,value
frombork_sdm,bench_lanes,8
frombork_sdm,bench_latency_cycles,534
frombork_sdm,bench_llrs_per_cycle,96
frombork_sdm,bench_mbist_cycles,1307
frombork_sdm,cell_area_um2,2100.16
frombork_sdm,core_area_um2,129694
frombork_sdm,die_area_um2,132891
frombork_sdm,excepted_endpoints,956
frombork_sdm,exceptions,15
frombork_sdm,hold_slack_ns,0.009843
frombork_sdm,llrs_per_lane_cycle,12
frombork_sdm,max_delays_ns,11.25
frombork_sdm,period_ns,1.25
frombork_sdm,power_mw,348.651
frombork_sdm,setup_slack_ns,0.214623
frombork_sdm,synth_cells,7953
frombork_sdm,timed_endpoints,26544
frombork_sdm,wire_length_um,379451
frombork_sdm_16lane,bench_lanes,16
frombork_sdm_16lane,bench_latency_cycles,534
frombork_sdm_16lane,bench_llrs_per_cycle,192
frombork_sdm_16lane,bench_mbist_cycles,1307
frombork_sdm_16lane,cell_area_um2,3882.23
frombork_sdm_16lane,core_area_um2,196307
frombork_sdm_16lane,die_area_um2,200235
frombork_sdm_16lane,excepted_endpoints,1052
frombork_sdm_16lane,exceptions,15
frombork_sdm_16lane,hold_slack_ns,0.005741
frombork_sdm_16lane,llrs_per_lane_cycle,12
frombork_sdm_16lane,max_delays_ns,11.25
frombork_sdm_16lane,period_ns,1.25
frombork_sdm_16lane,power_mw,505.085
frombork_sdm_16lane,setup_slack_ns,0.122412
frombork_sdm_16lane,synth_cells,13751
frombork_sdm_16lane,timed_endpoints,46248
frombork_sdm_16lane,wire_length_um,809040
sdm_partition,bench_lanes,8
sdm_partition,bench_latency_cycles,534
sdm_partition,bench_llrs_per_cycle,96
sdm_partition,bench_mbist_cycles,1307
sdm_partition,cell_area_um2,4889.18
sdm_partition,core_area_um2,11783.4
sdm_partition,die_area_um2,12261.2
sdm_partition,excepted_endpoints,14
sdm_partition,exceptions,9
sdm_partition,hold_slack_ns,0.003638
sdm_partition,period_ns,1.25
sdm_partition,power_mw,42.3943
sdm_partition,setup_slack_ns,0.02484
sdm_partition,synth_cells,31055
sdm_partition,timed_endpoints,25343
sdm_partition,wire_length_um,172730
sdm_partition_2lane,bench_lanes,16
sdm_partition_2lane,bench_latency_cycles,534
sdm_partition_2lane,bench_llrs_per_cycle,192
sdm_partition_2lane,bench_mbist_cycles,1307
sdm_partition_2lane,cell_area_um2,8411.89
sdm_partition_2lane,core_area_um2,18508.2
sdm_partition_2lane,die_area_um2,19105.6
sdm_partition_2lane,excepted_endpoints,14
sdm_partition_2lane,exceptions,9
sdm_partition_2lane,hold_slack_ns,0.002472
sdm_partition_2lane,period_ns,1.25
sdm_partition_2lane,power_mw,60.6363
sdm_partition_2lane,setup_slack_ns,0.001231
sdm_partition_2lane,synth_cells,55027
sdm_partition_2lane,timed_endpoints,39365
sdm_partition_2lane,wire_length_um,329988
