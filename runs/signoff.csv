name,figure,value
mbf_tile,bench_beams,5
mbf_tile,bench_latency_cycles,21
mbf_tile,bench_latency_spread_cycles,0
mbf_tile,bench_sums_per_16_cycles,20
mbf_tile,bench_traffic_end_ns,36218
mbf_tile,bench_traffic_start_ns,29141
mbf_tile,cell_area_um2,432237
mbf_tile,core_area_um2,746197
mbf_tile,die_area_um2,772905
mbf_tile,excepted_endpoints,0
mbf_tile,exceptions,2
mbf_tile,hold_slack_ns,0.053248
mbf_tile,period_ns,7.5
mbf_tile,power_mw,23.7074
mbf_tile,setup_slack_ns,0.495711
mbf_tile,synth_cells,18059
mbf_tile,timed_endpoints,24592
mbf_tile,wire_length_um,1.08851e+06
mbf_tile6,bench_beams,6
mbf_tile6,bench_latency_cycles,21
mbf_tile6,bench_latency_spread_cycles,0
mbf_tile6,bench_sums_per_16_cycles,24
mbf_tile6,bench_traffic_end_ns,41018
mbf_tile6,bench_traffic_start_ns,33941
mbf_tile6,cell_area_um2,432357
mbf_tile6,core_area_um2,744285
mbf_tile6,die_area_um2,771218
mbf_tile6,excepted_endpoints,0
mbf_tile6,exceptions,2
mbf_tile6,hold_slack_ns,0.056797
mbf_tile6,period_ns,7.5
mbf_tile6,power_mw,24.0458
mbf_tile6,setup_slack_ns,0.424503
mbf_tile6,synth_cells,18059
mbf_tile6,timed_endpoints,24592
mbf_tile6,wire_length_um,1.10753e+06
mbf_tile6_150,bench_beams,6
mbf_tile6_150,bench_latency_cycles,21
mbf_tile6_150,bench_latency_spread_cycles,0
mbf_tile6_150,bench_sums_per_16_cycles,24
mbf_tile6_150,bench_traffic_end_ns,36456
mbf_tile6_150,bench_traffic_start_ns,30167
mbf_tile6_150,cell_area_um2,433636
mbf_tile6_150,core_area_um2,744285
mbf_tile6_150,die_area_um2,771218
mbf_tile6_150,excepted_endpoints,0
mbf_tile6_150,exceptions,2
mbf_tile6_150,hold_slack_ns,0.051253
mbf_tile6_150,period_ns,6.666
mbf_tile6_150,power_mw,26.8577
mbf_tile6_150,setup_slack_ns,0.427798
mbf_tile6_150,synth_cells,18101
mbf_tile6_150,timed_endpoints,24592
mbf_tile6_150,wire_length_um,1.08876e+06
mbf_top,bench_beams,5
mbf_top,bench_latency_cycles,21
mbf_top,bench_latency_spread_cycles,0
mbf_top,bench_sums_per_16_cycles,20
mbf_top,bench_traffic_end_ns,36218
mbf_top,bench_traffic_start_ns,29141
mbf_top,cell_area_um2,244802
mbf_top,core_area_um2,5.74497e+06
mbf_top,die_area_um2,5.75171e+06
mbf_top,excepted_endpoints,4534
mbf_top,exceptions,8
mbf_top,hold_slack_ns,0.089457
mbf_top,latency_spread_between_runs_cycles,0
mbf_top,max_delays_ns,27.5
mbf_top,period_ns,7.5
mbf_top,power_mw,164.318
mbf_top,setup_slack_ns,0.348305
mbf_top,sums_per_frame_over_4_per_beam,0
mbf_top,synth_cells,4630
mbf_top,timed_endpoints,15829
mbf_top,wire_length_um,1.9609e+06
mbf_top6,bench_beams,6
mbf_top6,bench_latency_cycles,21
mbf_top6,bench_latency_spread_cycles,0
mbf_top6,bench_sums_per_16_cycles,24
mbf_top6,bench_traffic_end_ns,41018
mbf_top6,bench_traffic_start_ns,33941
mbf_top6,cell_area_um2,256779
mbf_top6,core_area_um2,6.55128e+06
mbf_top6,die_area_um2,6.55906e+06
mbf_top6,excepted_endpoints,4706
mbf_top6,exceptions,8
mbf_top6,hold_slack_ns,0.101904
mbf_top6,latency_spread_between_runs_cycles,0
mbf_top6,max_delays_ns,27.5
mbf_top6,period_ns,7.5
mbf_top6,power_mw,190.642
mbf_top6,setup_slack_ns,0.098471
mbf_top6,sums_per_frame_over_4_per_beam,0
mbf_top6,synth_cells,4810
mbf_top6,timed_endpoints,16646
mbf_top6,wire_length_um,2.28423e+06
mbf_top6_150,bench_beams,6
mbf_top6_150,bench_latency_cycles,21
mbf_top6_150,bench_latency_spread_cycles,0
mbf_top6_150,bench_sums_per_16_cycles,24
mbf_top6_150,bench_traffic_end_ns,36456
mbf_top6_150,bench_traffic_start_ns,30167
mbf_top6_150,cell_area_um2,256005
mbf_top6_150,core_area_um2,6.55128e+06
mbf_top6_150,die_area_um2,6.55906e+06
mbf_top6_150,excepted_endpoints,4710
mbf_top6_150,exceptions,8
mbf_top6_150,hold_slack_ns,0.081295
mbf_top6_150,latency_spread_between_runs_cycles,0
mbf_top6_150,max_delays_ns,26.666
mbf_top6_150,period_ns,6.666
mbf_top6_150,power_mw,213.415
mbf_top6_150,setup_slack_ns,0.066062
mbf_top6_150,sums_per_frame_over_4_per_beam,0
mbf_top6_150,synth_cells,4810
mbf_top6_150,timed_endpoints,16648
mbf_top6_150,wire_length_um,2.27302e+06
mbf_top_eco1,bench_beams,5
mbf_top_eco1,bench_latency_cycles,21
mbf_top_eco1,bench_latency_spread_cycles,0
mbf_top_eco1,bench_sums_per_16_cycles,20
mbf_top_eco1,bench_traffic_end_ns,36218
mbf_top_eco1,bench_traffic_start_ns,29141
mbf_top_eco1,cell_area_um2,246905
mbf_top_eco1,core_area_um2,5.74497e+06
mbf_top_eco1,die_area_um2,5.75171e+06
mbf_top_eco1,excepted_endpoints,4566
mbf_top_eco1,exceptions,8
mbf_top_eco1,hold_slack_ns,0.089457
mbf_top_eco1,latency_spread_between_runs_cycles,0
mbf_top_eco1,max_delays_ns,27.5
mbf_top_eco1,period_ns,7.5
mbf_top_eco1,power_mw,164.346
mbf_top_eco1,setup_slack_ns,0.373717
mbf_top_eco1,sums_per_frame_over_4_per_beam,0
mbf_top_eco1,synth_cells,4704
mbf_top_eco1,timed_endpoints,15927
mbf_top_eco1,wire_length_um,1.97626e+06
mbf_top_eco2,bench_beams,5
mbf_top_eco2,bench_latency_cycles,21
mbf_top_eco2,bench_latency_spread_cycles,0
mbf_top_eco2,bench_sums_per_16_cycles,20
mbf_top_eco2,bench_traffic_end_ns,36218
mbf_top_eco2,bench_traffic_start_ns,29141
mbf_top_eco2,cell_area_um2,244715
mbf_top_eco2,core_area_um2,5.74497e+06
mbf_top_eco2,die_area_um2,5.75171e+06
mbf_top_eco2,excepted_endpoints,4566
mbf_top_eco2,exceptions,8
mbf_top_eco2,hold_slack_ns,0.089555
mbf_top_eco2,latency_spread_between_runs_cycles,0
mbf_top_eco2,max_delays_ns,27.5
mbf_top_eco2,period_ns,7.5
mbf_top_eco2,power_mw,164.279
mbf_top_eco2,setup_slack_ns,0.421356
mbf_top_eco2,sums_per_frame_over_4_per_beam,0
mbf_top_eco2,synth_cells,4704
mbf_top_eco2,timed_endpoints,15927
mbf_top_eco2,wire_length_um,1.97592e+06
