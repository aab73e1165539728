name,figure,value
chatham_itc,bench_cycles,16444
chatham_itc,bench_dr10_hit_rate_percent,86
chatham_itc,bench_dr10_hits_per_kcycle,670
chatham_itc,bench_dr10_requests_per_kcycle,779
chatham_itc,bench_dr10_walks_open_max,15
chatham_itc,bench_flush_dr10_hit_rate_percent,86
chatham_itc,bench_flush_dr10_hits_per_kcycle,669
chatham_itc,bench_flush_dr10_requests_per_kcycle,777
chatham_itc,bench_flush_dr10_walks_open_max,16
chatham_itc,bench_flush_hit_latency_cycles,4
chatham_itc,bench_flush_hit_walks_per_kcycle,1000
chatham_itc,bench_hit_latency_cycles,4
chatham_itc,bench_hit_walks_per_kcycle,1000
chatham_itc,cell_area_um2,11903.8
chatham_itc,core_area_um2,37322.3
chatham_itc,die_area_um2,39058.6
chatham_itc,excepted_endpoints,2050
chatham_itc,exceptions,16
chatham_itc,hold_slack_ns,0.011652
chatham_itc,max_delays_ns,1
chatham_itc,period_ns,1
chatham_itc,power_mw,161.34
chatham_itc,setup_slack_ns,0.097583
chatham_itc,synth_cells,49918
chatham_itc,timed_endpoints,85830
chatham_itc,wire_length_um,1.01875e+06
chatham_itc_1100,bench_cycles,6984
chatham_itc_1100,bench_dr10_hit_rate_percent,86
chatham_itc_1100,bench_dr10_hits_per_kcycle,670
chatham_itc_1100,bench_dr10_requests_per_kcycle,779
chatham_itc_1100,bench_dr10_walks_open_max,15
chatham_itc_1100,bench_flush_dr10_hit_rate_percent,86
chatham_itc_1100,bench_flush_dr10_hits_per_kcycle,669
chatham_itc_1100,bench_flush_dr10_requests_per_kcycle,777
chatham_itc_1100,bench_flush_dr10_walks_open_max,16
chatham_itc_1100,bench_flush_hit_latency_cycles,4
chatham_itc_1100,bench_flush_hit_walks_per_kcycle,1000
chatham_itc_1100,bench_hit_latency_cycles,4
chatham_itc_1100,bench_hit_walks_per_kcycle,1000
chatham_itc_1100,cell_area_um2,11903.8
chatham_itc_1100,core_area_um2,37322.3
chatham_itc_1100,die_area_um2,39058.6
chatham_itc_1100,excepted_endpoints,2050
chatham_itc_1100,exceptions,16
chatham_itc_1100,hold_slack_ns,0.011652
chatham_itc_1100,max_delays_ns,1.909
chatham_itc_1100,period_ns,0.909
chatham_itc_1100,power_mw,177.125
chatham_itc_1100,setup_slack_ns,0.045381
chatham_itc_1100,synth_cells,49918
chatham_itc_1100,timed_endpoints,85830
chatham_itc_1100,wire_length_um,1.01875e+06
chatham_itc_compact,bench_cycles,16444
chatham_itc_compact,bench_dr10_hit_rate_percent,86
chatham_itc_compact,bench_dr10_hits_per_kcycle,670
chatham_itc_compact,bench_dr10_requests_per_kcycle,779
chatham_itc_compact,bench_dr10_walks_open_max,15
chatham_itc_compact,bench_flush_dr10_hit_rate_percent,86
chatham_itc_compact,bench_flush_dr10_hits_per_kcycle,669
chatham_itc_compact,bench_flush_dr10_requests_per_kcycle,777
chatham_itc_compact,bench_flush_dr10_walks_open_max,16
chatham_itc_compact,bench_flush_hit_latency_cycles,4
chatham_itc_compact,bench_flush_hit_walks_per_kcycle,1000
chatham_itc_compact,bench_hit_latency_cycles,4
chatham_itc_compact,bench_hit_walks_per_kcycle,1000
chatham_itc_compact,cell_area_um2,12091.4
chatham_itc_compact,core_area_um2,34911.5
chatham_itc_compact,die_area_um2,36591.4
chatham_itc_compact,excepted_endpoints,2050
chatham_itc_compact,exceptions,16
chatham_itc_compact,hold_slack_ns,0.008377
chatham_itc_compact,max_delays_ns,1
chatham_itc_compact,period_ns,1
chatham_itc_compact,power_mw,161.49
chatham_itc_compact,setup_slack_ns,0.08499
chatham_itc_compact,synth_cells,49918
chatham_itc_compact,timed_endpoints,85820
chatham_itc_compact,wire_length_um,1.05766e+06
chatham_itc_compact_1100,bench_cycles,6984
chatham_itc_compact_1100,bench_dr10_hit_rate_percent,86
chatham_itc_compact_1100,bench_dr10_hits_per_kcycle,670
chatham_itc_compact_1100,bench_dr10_requests_per_kcycle,779
chatham_itc_compact_1100,bench_dr10_walks_open_max,15
chatham_itc_compact_1100,bench_flush_dr10_hit_rate_percent,86
chatham_itc_compact_1100,bench_flush_dr10_hits_per_kcycle,669
chatham_itc_compact_1100,bench_flush_dr10_requests_per_kcycle,777
chatham_itc_compact_1100,bench_flush_dr10_walks_open_max,16
chatham_itc_compact_1100,bench_flush_hit_latency_cycles,4
chatham_itc_compact_1100,bench_flush_hit_walks_per_kcycle,1000
chatham_itc_compact_1100,bench_hit_latency_cycles,4
chatham_itc_compact_1100,bench_hit_walks_per_kcycle,1000
chatham_itc_compact_1100,cell_area_um2,12091.4
chatham_itc_compact_1100,core_area_um2,34911.5
chatham_itc_compact_1100,die_area_um2,36591.4
chatham_itc_compact_1100,excepted_endpoints,2050
chatham_itc_compact_1100,exceptions,16
chatham_itc_compact_1100,hold_slack_ns,0.008377
chatham_itc_compact_1100,max_delays_ns,1.909
chatham_itc_compact_1100,period_ns,0.909
chatham_itc_compact_1100,power_mw,177.29
chatham_itc_compact_1100,setup_slack_ns,0.024272
chatham_itc_compact_1100,synth_cells,49918
chatham_itc_compact_1100,timed_endpoints,85820
chatham_itc_compact_1100,wire_length_um,1.05766e+06
chatham_itc_eco,bench_cycles,16444
chatham_itc_eco,bench_dr10_hit_rate_percent,86
chatham_itc_eco,bench_dr10_hits_per_kcycle,670
chatham_itc_eco,bench_dr10_requests_per_kcycle,779
chatham_itc_eco,bench_dr10_walks_open_max,15
chatham_itc_eco,bench_flush_dr10_hit_rate_percent,86
chatham_itc_eco,bench_flush_dr10_hits_per_kcycle,669
chatham_itc_eco,bench_flush_dr10_requests_per_kcycle,777
chatham_itc_eco,bench_flush_dr10_walks_open_max,16
chatham_itc_eco,bench_flush_hit_latency_cycles,4
chatham_itc_eco,bench_flush_hit_walks_per_kcycle,1000
chatham_itc_eco,bench_hit_latency_cycles,4
chatham_itc_eco,bench_hit_walks_per_kcycle,1000
chatham_itc_eco,cell_area_um2,11668.1
chatham_itc_eco,core_area_um2,37322.3
chatham_itc_eco,die_area_um2,39058.6
chatham_itc_eco,excepted_endpoints,2050
chatham_itc_eco,exceptions,16
chatham_itc_eco,hold_slack_ns,0.00273
chatham_itc_eco,max_delays_ns,1
chatham_itc_eco,period_ns,1
chatham_itc_eco,power_mw,160.602
chatham_itc_eco,setup_slack_ns,0.083945
chatham_itc_eco,synth_cells,49542
chatham_itc_eco,timed_endpoints,85308
chatham_itc_eco,wire_length_um,956063
chatham_itc_eco_1100,bench_cycles,6984
chatham_itc_eco_1100,bench_dr10_hit_rate_percent,86
chatham_itc_eco_1100,bench_dr10_hits_per_kcycle,670
chatham_itc_eco_1100,bench_dr10_requests_per_kcycle,779
chatham_itc_eco_1100,bench_dr10_walks_open_max,15
chatham_itc_eco_1100,bench_flush_dr10_hit_rate_percent,86
chatham_itc_eco_1100,bench_flush_dr10_hits_per_kcycle,669
chatham_itc_eco_1100,bench_flush_dr10_requests_per_kcycle,777
chatham_itc_eco_1100,bench_flush_dr10_walks_open_max,16
chatham_itc_eco_1100,bench_flush_hit_latency_cycles,4
chatham_itc_eco_1100,bench_flush_hit_walks_per_kcycle,1000
chatham_itc_eco_1100,bench_hit_latency_cycles,4
chatham_itc_eco_1100,bench_hit_walks_per_kcycle,1000
chatham_itc_eco_1100,cell_area_um2,11668.1
chatham_itc_eco_1100,core_area_um2,37322.3
chatham_itc_eco_1100,die_area_um2,39058.6
chatham_itc_eco_1100,excepted_endpoints,2050
chatham_itc_eco_1100,exceptions,16
chatham_itc_eco_1100,hold_slack_ns,0.00273
chatham_itc_eco_1100,max_delays_ns,1.909
chatham_itc_eco_1100,period_ns,0.909
chatham_itc_eco_1100,power_mw,176.311
chatham_itc_eco_1100,setup_slack_ns,0.017406
chatham_itc_eco_1100,synth_cells,49542
chatham_itc_eco_1100,timed_endpoints,85308
chatham_itc_eco_1100,wire_length_um,956063
