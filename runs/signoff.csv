name,figure,value
sdm_partition,bench_lanes,8
sdm_partition,bench_latency_cycles,534
sdm_partition,bench_llrs_per_cycle,96
sdm_partition,bench_mbist_cycles,1307
sdm_partition,cell_area_um2,4921.58
sdm_partition,core_area_um2,11783.4
sdm_partition,die_area_um2,12261.2
sdm_partition,excepted_endpoints,0
sdm_partition,exceptions,8
sdm_partition,hold_slack_ns,0.001368
sdm_partition,period_ns,1.25
sdm_partition,power_mw,42.4069
sdm_partition,setup_slack_ns,0.021175
sdm_partition,synth_cells,31055
sdm_partition,timed_endpoints,25357
sdm_partition,wire_length_um,173149
