name,figure,value
probe_bank,bench_cycles,10289
probe_bank,bench_drop_reads_at_three_edges,13
probe_bank,bench_drop_reads_at_two_edges,5
probe_bank,bench_fetch_resume_cycles,5
probe_bank,bench_lookup_latency_bank0,8
probe_bank,bench_lookup_latency_bank1,8
probe_bank,bench_lookup_latency_bank2,8
probe_bank,bench_lookup_latency_bank3,8
probe_bank,bench_old_base_fetches_after_reset,21
probe_bank,bench_owed_beats_dropped,20736
probe_bank,bench_probe_rate_pct,100
probe_bank,bench_result_rate_pct,100
probe_bank,bench_starved_probe_drains,127
probe_bank,bench_steady_from_ns,4106.9
probe_bank,bench_steady_to_ns,9015.5
probe_bank,bench_zero_base_fetches,52
probe_bank,cell_area_um2,889.963
probe_bank,core_area_um2,23217.9
probe_bank,die_area_um2,23893.5
probe_bank,excepted_endpoints,0
probe_bank,exceptions,4
probe_bank,hold_slack_ns,0.003853
probe_bank,period_ns,0.909
probe_bank,power_mw,80.3818
probe_bank,setup_slack_ns,0.006134
probe_bank,synth_cells,3341
probe_bank,timed_endpoints,5834
probe_bank,wire_length_um,156080
probe_batcher,bench_cycles,10289
probe_batcher,bench_drop_reads_at_three_edges,13
probe_batcher,bench_drop_reads_at_two_edges,5
probe_batcher,bench_fetch_resume_cycles,5
probe_batcher,bench_lookup_latency_bank0,8
probe_batcher,bench_lookup_latency_bank1,8
probe_batcher,bench_lookup_latency_bank2,8
probe_batcher,bench_lookup_latency_bank3,8
probe_batcher,bench_old_base_fetches_after_reset,21
probe_batcher,bench_owed_beats_dropped,20736
probe_batcher,bench_probe_rate_pct,100
probe_batcher,bench_result_rate_pct,100
probe_batcher,bench_starved_probe_drains,127
probe_batcher,bench_steady_from_ns,4106.9
probe_batcher,bench_steady_to_ns,9015.5
probe_batcher,bench_zero_base_fetches,52
probe_batcher,cell_area_um2,5435.8
probe_batcher,core_area_um2,9088.03
probe_batcher,die_area_um2,9610.93
probe_batcher,excepted_endpoints,0
probe_batcher,exceptions,4
probe_batcher,hold_slack_ns,0.013467
probe_batcher,period_ns,0.909
probe_batcher,power_mw,31.2276
probe_batcher,setup_slack_ns,0.005415
probe_batcher,synth_cells,33500
probe_batcher,timed_endpoints,22496
probe_batcher,wire_length_um,194195
probe_engine,bench_cycles,10289
probe_engine,bench_drop_reads_at_three_edges,13
probe_engine,bench_drop_reads_at_two_edges,5
probe_engine,bench_fetch_resume_cycles,5
probe_engine,bench_lookup_latency_bank0,8
probe_engine,bench_lookup_latency_bank1,8
probe_engine,bench_lookup_latency_bank2,8
probe_engine,bench_lookup_latency_bank3,8
probe_engine,bench_old_base_fetches_after_reset,21
probe_engine,bench_owed_beats_dropped,20736
probe_engine,bench_probe_rate_pct,100
probe_engine,bench_result_rate_pct,100
probe_engine,bench_starved_probe_drains,127
probe_engine,bench_steady_from_ns,4106.9
probe_engine,bench_steady_to_ns,9015.5
probe_engine,bench_zero_base_fetches,52
probe_engine,cell_area_um2,4198.46
probe_engine,core_area_um2,147917
probe_engine,die_area_um2,149634
probe_engine,excepted_endpoints,12
probe_engine,exceptions,6
probe_engine,hold_slack_ns,0.004696
probe_engine,lookup_latency_bank1_minus_bank0,0
probe_engine,lookup_latency_bank2_minus_bank0,0
probe_engine,lookup_latency_bank3_minus_bank0,0
probe_engine,max_delays_ns,0.909
probe_engine,period_ns,0.909
probe_engine,power_mw,443.01
probe_engine,setup_slack_ns,0.020222
probe_engine,synth_cells,20326
probe_engine,timed_endpoints,24070
probe_engine,wire_length_um,455404
