name,figure,value
bch_decoder,bench_alternating_sector_cycles,3373
bch_decoder,bench_busy_end_ns,749972
bch_decoder,bench_busy_start_ns,195828
bch_decoder,bench_clean_latency_cycles,10
bch_decoder,bench_clean_wait_cycles,2602
bch_decoder,bench_early_stop_latency_cycles,224
bch_decoder,bench_idle_end_ns,1.01443e+06
bch_decoder,bench_idle_start_ns,993434
bch_decoder,bench_latency_cycles,4417
bch_decoder,bench_parallelism,4
bch_decoder,bench_sector_cycles,4156
bch_decoder,bench_single_sector_cycles,4157
bch_decoder,bench_workload_sectors,28
bch_decoder,cell_area_um2,903843
bch_decoder,core_area_um2,3.09213e+06
bch_decoder,die_area_um2,3.15235e+06
bch_decoder,excepted_endpoints,114
bch_decoder,exceptions,18
bch_decoder,hold_slack_ns,0.071953
bch_decoder,latency_cycles_over_search,261
bch_decoder,max_delays_ns,24.166
bch_decoder,period_ns,8.333
bch_decoder,power_mw,15.9392
bch_decoder,sector_cycles_over_search,0
bch_decoder,setup_slack_ns,1.21182
bch_decoder,synth_cells,33416
bch_decoder,timed_endpoints,62866
bch_decoder,wire_length_um,2.94232e+06
bch_decoder_eco1,bench_alternating_sector_cycles,3373
bch_decoder_eco1,bench_busy_end_ns,749956
bch_decoder_eco1,bench_busy_start_ns,195811
bch_decoder_eco1,bench_clean_latency_cycles,10
bch_decoder_eco1,bench_clean_wait_cycles,2602
bch_decoder_eco1,bench_early_stop_latency_cycles,224
bch_decoder_eco1,bench_idle_end_ns,1.01442e+06
bch_decoder_eco1,bench_idle_start_ns,993417
bch_decoder_eco1,bench_latency_cycles,4417
bch_decoder_eco1,bench_parallelism,4
bch_decoder_eco1,bench_sector_cycles,4156
bch_decoder_eco1,bench_single_sector_cycles,4157
bch_decoder_eco1,bench_workload_sectors,28
bch_decoder_eco1,cell_area_um2,903838
bch_decoder_eco1,core_area_um2,3.09213e+06
bch_decoder_eco1,die_area_um2,3.15235e+06
bch_decoder_eco1,excepted_endpoints,124
bch_decoder_eco1,exceptions,18
bch_decoder_eco1,hold_slack_ns,0.071948
bch_decoder_eco1,latency_cycles_over_search,261
bch_decoder_eco1,max_delays_ns,24.166
bch_decoder_eco1,period_ns,8.333
bch_decoder_eco1,power_mw,15.9394
bch_decoder_eco1,sector_cycles_over_search,0
bch_decoder_eco1,setup_slack_ns,1.21174
bch_decoder_eco1,synth_cells,33338
bch_decoder_eco1,timed_endpoints,62867
bch_decoder_eco1,wire_length_um,2.94298e+06
bch_decoder_p8,bench_alternating_sector_cycles,2334
bch_decoder_p8,bench_busy_end_ns,386277
bch_decoder_p8,bench_busy_start_ns,109230
bch_decoder_p8,bench_clean_latency_cycles,10
bch_decoder_p8,bench_clean_wait_cycles,525
bch_decoder_p8,bench_early_stop_latency_cycles,224
bch_decoder_p8,bench_idle_end_ns,529520
bch_decoder_p8,bench_idle_start_ns,508520
bch_decoder_p8,bench_latency_cycles,2339
bch_decoder_p8,bench_parallelism,8
bch_decoder_p8,bench_sector_cycles,2078
bch_decoder_p8,bench_single_sector_cycles,2307
bch_decoder_p8,bench_workload_sectors,28
bch_decoder_p8,cell_area_um2,938152
bch_decoder_p8,core_area_um2,3.15309e+06
bch_decoder_p8,die_area_um2,3.2139e+06
bch_decoder_p8,excepted_endpoints,124
bch_decoder_p8,exceptions,18
bch_decoder_p8,hold_slack_ns,0.080143
bch_decoder_p8,latency_cycles_over_search,261
bch_decoder_p8,max_delays_ns,24.166
bch_decoder_p8,period_ns,8.333
bch_decoder_p8,power_mw,25.1107
bch_decoder_p8,sector_cycles_over_search,0
bch_decoder_p8,setup_slack_ns,1.07799
bch_decoder_p8,synth_cells,35394
bch_decoder_p8,timed_endpoints,63994
bch_decoder_p8,wire_length_um,3.49342e+06
bch_decoder_spares,bench_alternating_sector_cycles,2334
bch_decoder_spares,bench_busy_end_ns,386277
bch_decoder_spares,bench_busy_start_ns,109230
bch_decoder_spares,bench_clean_latency_cycles,10
bch_decoder_spares,bench_clean_wait_cycles,525
bch_decoder_spares,bench_early_stop_latency_cycles,224
bch_decoder_spares,bench_idle_end_ns,529520
bch_decoder_spares,bench_idle_start_ns,508520
bch_decoder_spares,bench_latency_cycles,2339
bch_decoder_spares,bench_parallelism,8
bch_decoder_spares,bench_sector_cycles,2078
bch_decoder_spares,bench_single_sector_cycles,2307
bch_decoder_spares,bench_workload_sectors,28
bch_decoder_spares,cell_area_um2,965745
bch_decoder_spares,core_area_um2,3.15309e+06
bch_decoder_spares,die_area_um2,3.2139e+06
bch_decoder_spares,excepted_endpoints,18336
bch_decoder_spares,exceptions,17
bch_decoder_spares,hold_slack_ns,0.07594
bch_decoder_spares,latency_cycles_over_search,261
bch_decoder_spares,max_delays_ns,64.166
bch_decoder_spares,period_ns,8.333
bch_decoder_spares,power_mw,25.1751
bch_decoder_spares,sector_cycles_over_search,0
bch_decoder_spares,setup_slack_ns,1.00723
bch_decoder_spares,synth_cells,35394
bch_decoder_spares,timed_endpoints,73100
bch_decoder_spares,wire_length_um,4.21852e+06
