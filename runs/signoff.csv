name,figure,value
fdg_tile,bench_cycles,6658
fdg_tile,bench_line_words_per_strobe,128
fdg_tile,bench_strobe_latency_cycles,8
fdg_tile,bench_strobe_latency_spread_cycles,0
fdg_tile,bench_workload_end_ns,5784
fdg_tile,bench_workload_start_ns,2971
fdg_tile,cell_area_um2,4177.58
fdg_tile,core_area_um2,6286.9
fdg_tile,die_area_um2,6641.37
fdg_tile,excepted_endpoints,0
fdg_tile,exceptions,2
fdg_tile,hold_slack_ns,0.002077
fdg_tile,period_ns,0.8888
fdg_tile,power_mw,25.0089
fdg_tile,setup_slack_ns,0.026473
fdg_tile,synth_cells,19479
fdg_tile,timed_endpoints,31102
fdg_tile,wire_length_um,81877.3
fdg_tile_g1200,bench_cycles,6859
fdg_tile_g1200,bench_line_words_per_strobe,128
fdg_tile_g1200,bench_strobe_latency_cycles,8
fdg_tile_g1200,bench_strobe_latency_spread_cycles,0
fdg_tile_g1200,bench_workload_end_ns,5600
fdg_tile_g1200,bench_workload_start_ns,2958
fdg_tile_g1200,cell_area_um2,4177.72
fdg_tile_g1200,core_area_um2,6286.9
fdg_tile_g1200,die_area_um2,6641.37
fdg_tile_g1200,excepted_endpoints,0
fdg_tile_g1200,exceptions,2
fdg_tile_g1200,hold_slack_ns,0.00378
fdg_tile_g1200,period_ns,0.8333
fdg_tile_g1200,power_mw,26.5521
fdg_tile_g1200,setup_slack_ns,0.020363
fdg_tile_g1200,synth_cells,19479
fdg_tile_g1200,timed_endpoints,31102
fdg_tile_g1200,wire_length_um,81882.2
fdg_top,bench_cycles,6658
fdg_top,bench_line_words_per_strobe,128
fdg_top,bench_strobe_latency_cycles,8
fdg_top,bench_strobe_latency_spread_cycles,0
fdg_top,bench_workload_end_ns,5784
fdg_top,bench_workload_start_ns,2971
fdg_top,cell_area_um2,2818.46
fdg_top,core_area_um2,146397
fdg_top,die_area_um2,146859
fdg_top,excepted_endpoints,776
fdg_top,exceptions,20
fdg_top,hold_slack_ns,0.009452
fdg_top,max_delays_ns,12.1388
fdg_top,period_ns,0.8888
fdg_top,power_mw,453.57
fdg_top,setup_slack_ns,0.014914
fdg_top,synth_cells,14618
fdg_top,timed_endpoints,20676
fdg_top,wire_length_um,383259
fdg_top_g1200,bench_cycles,6859
fdg_top_g1200,bench_line_words_per_strobe,128
fdg_top_g1200,bench_strobe_latency_cycles,8
fdg_top_g1200,bench_strobe_latency_spread_cycles,0
fdg_top_g1200,bench_workload_end_ns,5600
fdg_top_g1200,bench_workload_start_ns,2958
fdg_top_g1200,cell_area_um2,2818.97
fdg_top_g1200,core_area_um2,146397
fdg_top_g1200,die_area_um2,146859
fdg_top_g1200,excepted_endpoints,776
fdg_top_g1200,exceptions,20
fdg_top_g1200,hold_slack_ns,0.010063
fdg_top_g1200,max_delays_ns,12.0833
fdg_top_g1200,period_ns,0.8333
fdg_top_g1200,power_mw,480.432
fdg_top_g1200,setup_slack_ns,0.01997
fdg_top_g1200,synth_cells,14618
fdg_top_g1200,timed_endpoints,20676
fdg_top_g1200,wire_length_um,383261
fdg_top_g1200_load_hold,bench_cycles,6859
fdg_top_g1200_load_hold,bench_line_words_per_strobe,128
fdg_top_g1200_load_hold,bench_strobe_latency_cycles,8
fdg_top_g1200_load_hold,bench_strobe_latency_spread_cycles,0
fdg_top_g1200_load_hold,bench_workload_end_ns,5600
fdg_top_g1200_load_hold,bench_workload_start_ns,2958
fdg_top_g1200_load_hold,cell_area_um2,2821.45
fdg_top_g1200_load_hold,core_area_um2,146397
fdg_top_g1200_load_hold,die_area_um2,146859
fdg_top_g1200_load_hold,excepted_endpoints,776
fdg_top_g1200_load_hold,exceptions,20
fdg_top_g1200_load_hold,hold_slack_ns,0.008708
fdg_top_g1200_load_hold,max_delays_ns,12.0833
fdg_top_g1200_load_hold,period_ns,0.8333
fdg_top_g1200_load_hold,power_mw,480.418
fdg_top_g1200_load_hold,setup_slack_ns,0.017069
fdg_top_g1200_load_hold,synth_cells,14660
fdg_top_g1200_load_hold,timed_endpoints,20676
fdg_top_g1200_load_hold,wire_length_um,381248
fdg_top_load_hold,bench_cycles,6658
fdg_top_load_hold,bench_line_words_per_strobe,128
fdg_top_load_hold,bench_strobe_latency_cycles,8
fdg_top_load_hold,bench_strobe_latency_spread_cycles,0
fdg_top_load_hold,bench_workload_end_ns,5784
fdg_top_load_hold,bench_workload_start_ns,2971
fdg_top_load_hold,cell_area_um2,2820.43
fdg_top_load_hold,core_area_um2,146397
fdg_top_load_hold,die_area_um2,146859
fdg_top_load_hold,excepted_endpoints,776
fdg_top_load_hold,exceptions,20
fdg_top_load_hold,hold_slack_ns,0.00224
fdg_top_load_hold,max_delays_ns,12.1388
fdg_top_load_hold,period_ns,0.8888
fdg_top_load_hold,power_mw,453.562
fdg_top_load_hold,setup_slack_ns,0.023447
fdg_top_load_hold,synth_cells,14660
fdg_top_load_hold,timed_endpoints,20676
fdg_top_load_hold,wire_length_um,379905
