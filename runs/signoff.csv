name,figure,value
rc_bank,bench_cycles,13847
rc_bank,bench_hit_sectors_per_kcycle,1995
rc_bank,bench_hit_stream_end_ns,13609
rc_bank,bench_hit_stream_start_ns,4549
rc_bank,cell_area_um2,4718
rc_bank,core_area_um2,19967.3
rc_bank,die_area_um2,20598.9
rc_bank,excepted_endpoints,0
rc_bank,exceptions,8
rc_bank,hold_slack_ns,-0.025537
rc_bank,period_ns,1
rc_bank,power_mw,92.9045
rc_bank,setup_slack_ns,-0.059138
rc_bank,synth_cells,21609
rc_bank,timed_endpoints,45299
rc_bank,wire_length_um,421728
rc_front,bench_cycles,13847
rc_front,bench_hit_sectors_per_kcycle,1995
rc_front,bench_hit_stream_end_ns,13609
rc_front,bench_hit_stream_start_ns,4549
rc_front,cell_area_um2,2525.37
rc_front,core_area_um2,7931.52
rc_front,die_area_um2,8321.1
rc_front,excepted_endpoints,0
rc_front,exceptions,8
rc_front,hold_slack_ns,0.003285
rc_front,period_ns,1
rc_front,power_mw,35.7801
rc_front,setup_slack_ns,0.00457
rc_front,synth_cells,14627
rc_front,timed_endpoints,21234
rc_front,wire_length_um,148735
