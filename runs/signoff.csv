name,figure,value
elvas_rc,bench_bist_cycles,2588
elvas_rc,bench_cycles,13957
elvas_rc,bench_hit_latency_cycles,11
elvas_rc,bench_hit_sectors_per_kcycle,1999
elvas_rc,bench_hit_stream_end_ns,13719
elvas_rc,bench_hit_stream_start_ns,4581
elvas_rc,bench_miss_sectors_per_kcycle,388
elvas_rc,cell_area_um2,11390.6
elvas_rc,core_area_um2,253152
elvas_rc,die_area_um2,255413
elvas_rc,excepted_endpoints,1114
elvas_rc,exceptions,23
elvas_rc,hold_slack_ns,0.008001
elvas_rc,max_delays_ns,1
elvas_rc,period_ns,1
elvas_rc,power_mw,424.3
elvas_rc,setup_slack_ns,0.010806
elvas_rc,synth_cells,44708
elvas_rc,timed_endpoints,104741
elvas_rc,wire_length_um,1.77387e+06
rc_bank,bench_bist_cycles,2588
rc_bank,bench_cycles,13957
rc_bank,bench_hit_latency_cycles,11
rc_bank,bench_hit_sectors_per_kcycle,1999
rc_bank,bench_hit_stream_end_ns,13719
rc_bank,bench_hit_stream_start_ns,4581
rc_bank,bench_miss_sectors_per_kcycle,388
rc_bank,cell_area_um2,4684.48
rc_bank,core_area_um2,20063.5
rc_bank,die_area_um2,20696.3
rc_bank,excepted_endpoints,2496
rc_bank,exceptions,9
rc_bank,hold_slack_ns,0.002624
rc_bank,multicycles,3
rc_bank,period_ns,1
rc_bank,power_mw,93.0869
rc_bank,setup_slack_ns,0.012174
rc_bank,synth_cells,21580
rc_bank,timed_endpoints,45396
rc_bank,wire_length_um,425789
rc_front,bench_bist_cycles,2588
rc_front,bench_cycles,13957
rc_front,bench_hit_latency_cycles,11
rc_front,bench_hit_sectors_per_kcycle,1999
rc_front,bench_hit_stream_end_ns,13719
rc_front,bench_hit_stream_start_ns,4581
rc_front,bench_miss_sectors_per_kcycle,388
rc_front,cell_area_um2,2489.71
rc_front,core_area_um2,8071.49
rc_front,die_area_um2,8464.56
rc_front,excepted_endpoints,1200
rc_front,exceptions,9
rc_front,hold_slack_ns,0.008043
rc_front,multicycles,3
rc_front,period_ns,1
rc_front,power_mw,36.0244
rc_front,setup_slack_ns,0.00105
rc_front,synth_cells,14627
rc_front,timed_endpoints,21235
rc_front,wire_length_um,151756
