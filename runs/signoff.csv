name,figure,value
narva_prn-base,bench_cycles,2862
narva_prn-base,bench_flag_group_rate_pct,100
narva_prn-base,bench_group_rate_pct,100
narva_prn-base,bench_latency_cycles,4
narva_prn-base,bench_writeback_seen_cycles,2
narva_prn-base,bench_writeback_unseen_cycles,1
narva_prn-base,cell_area_um2,7687.01
narva_prn-base,core_area_um2,20920.7
narva_prn-base,die_area_um2,22200.4
narva_prn-base,excepted_endpoints,8
narva_prn-base,exceptions,7
narva_prn-base,hold_slack_ns,0.001109
narva_prn-base,max_delays_ns,1.2987
narva_prn-base,period_ns,1.2987
narva_prn-base,power_mw,104.085
narva_prn-base,setup_slack_ns,0.02201
narva_prn-base,synth_cells,63411
narva_prn-base,timed_endpoints,27073
narva_prn-base,wire_length_um,450998
narva_prn-compact,bench_cycles,2862
narva_prn-compact,bench_flag_group_rate_pct,100
narva_prn-compact,bench_group_rate_pct,100
narva_prn-compact,bench_latency_cycles,4
narva_prn-compact,bench_writeback_seen_cycles,2
narva_prn-compact,bench_writeback_unseen_cycles,1
narva_prn-compact,cell_area_um2,7696.07
narva_prn-compact,core_area_um2,16621.9
narva_prn-compact,die_area_um2,17754.7
narva_prn-compact,excepted_endpoints,8
narva_prn-compact,exceptions,7
narva_prn-compact,hold_slack_ns,0.001264
narva_prn-compact,max_delays_ns,1.2987
narva_prn-compact,period_ns,1.2987
narva_prn-compact,power_mw,104.132
narva_prn-compact,setup_slack_ns,4.9e-05
narva_prn-compact,synth_cells,63411
narva_prn-compact,timed_endpoints,27073
narva_prn-compact,wire_length_um,449747
narva_prn-compact800,bench_cycles,2862
narva_prn-compact800,bench_flag_group_rate_pct,100
narva_prn-compact800,bench_group_rate_pct,100
narva_prn-compact800,bench_latency_cycles,4
narva_prn-compact800,bench_writeback_seen_cycles,2
narva_prn-compact800,bench_writeback_unseen_cycles,1
narva_prn-compact800,cell_area_um2,7696.11
narva_prn-compact800,core_area_um2,16621.9
narva_prn-compact800,die_area_um2,17754.7
narva_prn-compact800,excepted_endpoints,8
narva_prn-compact800,exceptions,7
narva_prn-compact800,hold_slack_ns,0.001269
narva_prn-compact800,max_delays_ns,1.2987
narva_prn-compact800,period_ns,1.25
narva_prn-compact800,power_mw,106.729
narva_prn-compact800,setup_slack_ns,-0.005121
narva_prn-compact800,synth_cells,63411
narva_prn-compact800,timed_endpoints,27073
narva_prn-compact800,wire_length_um,449609
narva_prn-eco800,bench_cycles,2862
narva_prn-eco800,bench_flag_group_rate_pct,100
narva_prn-eco800,bench_group_rate_pct,100
narva_prn-eco800,bench_latency_cycles,4
narva_prn-eco800,bench_writeback_seen_cycles,2
narva_prn-eco800,bench_writeback_unseen_cycles,1
narva_prn-eco800,cell_area_um2,7687.01
narva_prn-eco800,core_area_um2,20920.7
narva_prn-eco800,die_area_um2,22200.4
narva_prn-eco800,excepted_endpoints,8
narva_prn-eco800,exceptions,7
narva_prn-eco800,hold_slack_ns,0.001109
narva_prn-eco800,max_delays_ns,1.2987
narva_prn-eco800,period_ns,1.25
narva_prn-eco800,power_mw,106.683
narva_prn-eco800,setup_slack_ns,0.016789
narva_prn-eco800,synth_cells,63411
narva_prn-eco800,timed_endpoints,27073
narva_prn-eco800,wire_length_um,450998
narva_prn-eco850,bench_cycles,2862
narva_prn-eco850,bench_flag_group_rate_pct,100
narva_prn-eco850,bench_group_rate_pct,100
narva_prn-eco850,bench_latency_cycles,4
narva_prn-eco850,bench_writeback_seen_cycles,2
narva_prn-eco850,bench_writeback_unseen_cycles,1
narva_prn-eco850,cell_area_um2,7755.29
narva_prn-eco850,core_area_um2,20920.7
narva_prn-eco850,die_area_um2,22200.4
narva_prn-eco850,excepted_endpoints,8
narva_prn-eco850,exceptions,7
narva_prn-eco850,hold_slack_ns,0.00142
narva_prn-eco850,max_delays_ns,1.2987
narva_prn-eco850,period_ns,1.176
narva_prn-eco850,power_mw,111.022
narva_prn-eco850,setup_slack_ns,0.016976
narva_prn-eco850,synth_cells,63963
narva_prn-eco850,timed_endpoints,27073
narva_prn-eco850,wire_length_um,466232
