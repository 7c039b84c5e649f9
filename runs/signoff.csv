name,figure,value
awg_channel,bench_cal_latency_q_cycles,4.25
awg_channel,bench_dac_samples_per_cycle,1
awg_channel,cell_area_um2,6566.86
awg_channel,core_area_um2,22017.3
awg_channel,die_area_um2,22668.5
awg_channel,excepted_endpoints,1948
awg_channel,exceptions,21
awg_channel,hold_slack_ns,0.012087
awg_channel,max_delays_ns,13.5556
awg_channel,period_ns,0.888889
awg_channel,power_mw,20.6012
awg_channel,setup_slack_ns,0.026611
awg_channel,synth_cells,40263
awg_channel,timed_endpoints,30595
awg_channel,wire_length_um,274995
awg_channel_compact,bench_cal_latency_q_cycles,4.25
awg_channel_compact,bench_dac_samples_per_cycle,1
awg_channel_compact,cell_area_um2,6837.19
awg_channel_compact,core_area_um2,17513.5
awg_channel_compact,die_area_um2,18094.9
awg_channel_compact,excepted_endpoints,1998
awg_channel_compact,exceptions,21
awg_channel_compact,hold_slack_ns,0.015439
awg_channel_compact,max_delays_ns,13.5556
awg_channel_compact,period_ns,0.888889
awg_channel_compact,power_mw,18.683
awg_channel_compact,setup_slack_ns,0.028529
awg_channel_compact,synth_cells,39710
awg_channel_compact,timed_endpoints,30699
awg_channel_compact,wire_length_um,265205
awg_channel_compact_eco1,bench_cal_latency_q_cycles,4.25
awg_channel_compact_eco1,bench_dac_samples_per_cycle,1
awg_channel_compact_eco1,cell_area_um2,6837.19
awg_channel_compact_eco1,core_area_um2,17513.5
awg_channel_compact_eco1,die_area_um2,18094.9
awg_channel_compact_eco1,excepted_endpoints,2000
awg_channel_compact_eco1,exceptions,21
awg_channel_compact_eco1,hold_slack_ns,0.015493
awg_channel_compact_eco1,max_delays_ns,13.5556
awg_channel_compact_eco1,period_ns,0.888889
awg_channel_compact_eco1,power_mw,18.6843
awg_channel_compact_eco1,setup_slack_ns,0.028529
awg_channel_compact_eco1,synth_cells,39592
awg_channel_compact_eco1,timed_endpoints,30715
awg_channel_compact_eco1,wire_length_um,265566
awg_channel_compact_eco2,bench_cal_latency_q_cycles,4.25
awg_channel_compact_eco2,bench_dac_samples_per_cycle,1
awg_channel_compact_eco2,cell_area_um2,6992.15
awg_channel_compact_eco2,core_area_um2,17513.5
awg_channel_compact_eco2,die_area_um2,18094.9
awg_channel_compact_eco2,excepted_endpoints,1984
awg_channel_compact_eco2,exceptions,21
awg_channel_compact_eco2,hold_slack_ns,0.015074
awg_channel_compact_eco2,max_delays_ns,13.5556
awg_channel_compact_eco2,period_ns,0.888889
awg_channel_compact_eco2,power_mw,18.8239
awg_channel_compact_eco2,setup_slack_ns,0.02412
awg_channel_compact_eco2,synth_cells,40767
awg_channel_compact_eco2,timed_endpoints,31411
awg_channel_compact_eco2,wire_length_um,282786
awg_channel_compact_eco3,bench_cal_latency_q_cycles,4.25
awg_channel_compact_eco3,bench_dac_samples_per_cycle,1
awg_channel_compact_eco3,cell_area_um2,7033.95
awg_channel_compact_eco3,core_area_um2,17513.5
awg_channel_compact_eco3,die_area_um2,18094.9
awg_channel_compact_eco3,excepted_endpoints,1996
awg_channel_compact_eco3,exceptions,21
awg_channel_compact_eco3,hold_slack_ns,0.015455
awg_channel_compact_eco3,max_delays_ns,13.5556
awg_channel_compact_eco3,period_ns,0.888889
awg_channel_compact_eco3,power_mw,18.7135
awg_channel_compact_eco3,setup_slack_ns,0.027217
awg_channel_compact_eco3,synth_cells,41158
awg_channel_compact_eco3,timed_endpoints,31171
awg_channel_compact_eco3,wire_length_um,276905
awg_channel_eco1,bench_cal_latency_q_cycles,4.25
awg_channel_eco1,bench_dac_samples_per_cycle,1
awg_channel_eco1,cell_area_um2,6603.21
awg_channel_eco1,core_area_um2,22017.3
awg_channel_eco1,die_area_um2,22668.5
awg_channel_eco1,excepted_endpoints,1958
awg_channel_eco1,exceptions,21
awg_channel_eco1,hold_slack_ns,0.012339
awg_channel_eco1,max_delays_ns,13.5556
awg_channel_eco1,period_ns,0.888889
awg_channel_eco1,power_mw,20.6077
awg_channel_eco1,setup_slack_ns,0.026652
awg_channel_eco1,synth_cells,40761
awg_channel_eco1,timed_endpoints,30611
awg_channel_eco1,wire_length_um,281177
awg_channel_fast,bench_cal_latency_q_cycles,4.25
awg_channel_fast,bench_dac_samples_per_cycle,1
awg_channel_fast,cell_area_um2,6921.23
awg_channel_fast,core_area_um2,22017.3
awg_channel_fast,die_area_um2,22668.5
awg_channel_fast,excepted_endpoints,1992
awg_channel_fast,exceptions,21
awg_channel_fast,hold_slack_ns,0.014049
awg_channel_fast,max_delays_ns,13.2
awg_channel_fast,period_ns,0.8
awg_channel_fast,power_mw,22.8758
awg_channel_fast,setup_slack_ns,0.016241
awg_channel_fast,synth_cells,42031
awg_channel_fast,timed_endpoints,30611
awg_channel_fast,wire_length_um,284371
awg_channel_lp,bench_cal_latency_q_cycles,4.25
awg_channel_lp,bench_dac_samples_per_cycle,1
awg_channel_lp,cell_area_um2,6696.67
awg_channel_lp,core_area_um2,22017.3
awg_channel_lp,die_area_um2,22668.5
awg_channel_lp,excepted_endpoints,1932
awg_channel_lp,exceptions,21
awg_channel_lp,hold_slack_ns,0.014333
awg_channel_lp,max_delays_ns,13.5556
awg_channel_lp,period_ns,0.888889
awg_channel_lp,power_mw,18.7276
awg_channel_lp,setup_slack_ns,0.039794
awg_channel_lp,synth_cells,39710
awg_channel_lp,timed_endpoints,30699
awg_channel_lp,wire_length_um,281736
