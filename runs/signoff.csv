name,figure,value
xbar_hub,bench_cycles,26101
xbar_hub,bench_idle_end_ns,3395.7
xbar_hub,bench_idle_start_ns,455.7
xbar_hub,bench_min_stream_rate_pct,99.5
xbar_hub,bench_rate_circulant_pct,97.3
xbar_hub,bench_rate_interleaved_10_pct,99.7
xbar_hub,bench_rate_interleaved_2_pct,99.8
xbar_hub,bench_rate_interleaved_6_pct,100
xbar_hub,bench_rate_sequential_pct,99.3
xbar_hub,bench_workload_end_ns,30668.3
xbar_hub,bench_workload_start_ns,18908.3
xbar_hub,cell_area_um2,12785
xbar_hub,core_area_um2,27553.8
xbar_hub,die_area_um2,28032.5
xbar_hub,excepted_endpoints,0
xbar_hub,exceptions,2
xbar_hub,hold_slack_ns,0.004739
xbar_hub,period_ns,1.176
xbar_hub,power_mw,92.3605
xbar_hub,setup_slack_ns,0.006868
xbar_hub,synth_cells,60913
xbar_hub,timed_endpoints,58696
xbar_hub,wire_length_um,1.11957e+06
xbar_quad,cell_area_um2,3637.83
xbar_quad,core_area_um2,12860.7
xbar_quad,die_area_um2,13122
xbar_quad,excepted_endpoints,0
xbar_quad,exceptions,2
xbar_quad,hold_slack_ns,0.008567
xbar_quad,period_ns,1.176
xbar_quad,power_mw,27.6131
xbar_quad,setup_slack_ns,0.099163
xbar_quad,synth_cells,22339
xbar_quad,timed_endpoints,19658
xbar_quad,wire_length_um,248233
xbar_quad_b1,b1_cells_changed,26
xbar_quad_b1,cell_area_um2,3640.36
xbar_quad_b1,core_area_um2,12860.7
xbar_quad_b1,die_area_um2,13122
xbar_quad_b1,excepted_endpoints,0
xbar_quad_b1,exceptions,2
xbar_quad_b1,hold_slack_ns,0.008723
xbar_quad_b1,period_ns,1.176
xbar_quad_b1,power_mw,27.5683
xbar_quad_b1,setup_slack_ns,0.098917
xbar_quad_b1,synth_cells,22399
xbar_quad_b1,timed_endpoints,19662
xbar_quad_b1,wire_length_um,248267
xbar_top,bench_cycles,26101
xbar_top,bench_idle_end_ns,3395.7
xbar_top,bench_idle_start_ns,455.7
xbar_top,bench_min_stream_rate_pct,99.5
xbar_top,bench_rate_circulant_pct,97.3
xbar_top,bench_rate_interleaved_10_pct,99.7
xbar_top,bench_rate_interleaved_2_pct,99.8
xbar_top,bench_rate_interleaved_6_pct,100
xbar_top,bench_rate_sequential_pct,99.3
xbar_top,bench_workload_end_ns,30668.3
xbar_top,bench_workload_start_ns,18908.3
xbar_top,cell_area_um2,512.356
xbar_top,core_area_um2,95336.7
xbar_top,die_area_um2,96017.3
xbar_top,excepted_endpoints,1480
xbar_top,exceptions,8
xbar_top,hold_slack_ns,0.010011
xbar_top,max_delays_ns,1.176
xbar_top,period_ns,1.176
xbar_top,power_mw,203.963
xbar_top,setup_slack_ns,0.019578
xbar_top,synth_cells,2996
xbar_top,timed_endpoints,13126
xbar_top,wire_length_um,86699.1
xbar_top_b1,bench_cycles,26101
xbar_top_b1,bench_idle_end_ns,3395.7
xbar_top_b1,bench_idle_start_ns,455.7
xbar_top_b1,bench_min_stream_rate_pct,99.5
xbar_top_b1,bench_rate_circulant_pct,97.8
xbar_top_b1,bench_rate_interleaved_10_pct,99.7
xbar_top_b1,bench_rate_interleaved_2_pct,99.8
xbar_top_b1,bench_rate_interleaved_6_pct,100
xbar_top_b1,bench_rate_sequential_pct,99.3
xbar_top_b1,bench_workload_end_ns,30668.3
xbar_top_b1,bench_workload_start_ns,18908.3
xbar_top_b1,cell_area_um2,512.356
xbar_top_b1,core_area_um2,95336.7
xbar_top_b1,die_area_um2,96017.3
xbar_top_b1,excepted_endpoints,1480
xbar_top_b1,exceptions,8
xbar_top_b1,hold_slack_ns,0.010011
xbar_top_b1,max_delays_ns,1.176
xbar_top_b1,period_ns,1.176
xbar_top_b1,power_mw,203.784
xbar_top_b1,setup_slack_ns,0.019578
xbar_top_b1,synth_cells,2996
xbar_top_b1,timed_endpoints,13126
xbar_top_b1,wire_length_um,86699.1
