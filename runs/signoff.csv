name,figure,value
bonham_mpd,bench_channel_samples_per_15_clocks,8
bonham_mpd,bench_cycles,46037
bonham_mpd,bench_snapshot_packet_clocks,262
bonham_mpd,bench_worst_blind_clocks,515
bonham_mpd,cell_area_um2,1.95225e+06
bonham_mpd,core_area_um2,3.32245e+06
bonham_mpd,die_area_um2,3.36881e+06
bonham_mpd,excepted_endpoints,30688
bonham_mpd,exceptions,10
bonham_mpd,hold_slack_ns,0.065081
bonham_mpd,max_delays_ns,46.667
bonham_mpd,period_ns,6.667
bonham_mpd,power_mw,131.894
bonham_mpd,setup_slack_ns,0.240066
bonham_mpd,synth_cells,104456
bonham_mpd,timed_endpoints,91652
bonham_mpd,wire_length_um,5.52688e+06
bonham_mpd-counters,bench_channel_samples_per_15_clocks,8
bonham_mpd-counters,bench_cycles,46037
bonham_mpd-counters,bench_snapshot_packet_clocks,262
bonham_mpd-counters,bench_worst_blind_clocks,515
bonham_mpd-counters,cell_area_um2,1.90692e+06
bonham_mpd-counters,core_area_um2,3.32245e+06
bonham_mpd-counters,die_area_um2,3.36881e+06
bonham_mpd-counters,excepted_endpoints,30558
bonham_mpd-counters,exceptions,10
bonham_mpd-counters,hold_slack_ns,0.026832
bonham_mpd-counters,max_delays_ns,46.667
bonham_mpd-counters,period_ns,6.667
bonham_mpd-counters,power_mw,131.223
bonham_mpd-counters,setup_slack_ns,0.081577
bonham_mpd-counters,synth_cells,100693
bonham_mpd-counters,timed_endpoints,91302
bonham_mpd-counters,wire_length_um,5.43665e+06
bonham_mpd-revision2,bench_channel_samples_per_15_clocks,8
bonham_mpd-revision2,bench_cycles,46037
bonham_mpd-revision2,bench_snapshot_packet_clocks,262
bonham_mpd-revision2,bench_worst_blind_clocks,515
bonham_mpd-revision2,cell_area_um2,1.96523e+06
bonham_mpd-revision2,core_area_um2,3.32245e+06
bonham_mpd-revision2,die_area_um2,3.36881e+06
bonham_mpd-revision2,excepted_endpoints,30944
bonham_mpd-revision2,exceptions,10
bonham_mpd-revision2,hold_slack_ns,0.059165
bonham_mpd-revision2,max_delays_ns,46.667
bonham_mpd-revision2,period_ns,6.667
bonham_mpd-revision2,power_mw,130.673
bonham_mpd-revision2,setup_slack_ns,0.223752
bonham_mpd-revision2,synth_cells,104913
bonham_mpd-revision2,timed_endpoints,92484
bonham_mpd-revision2,wire_length_um,5.50521e+06
bonham_mpd8,bench_channel_samples_per_15_clocks,16
bonham_mpd8,bench_cycles,46578
bonham_mpd8,bench_snapshot_packet_clocks,262
bonham_mpd8,bench_worst_blind_clocks,1030
bonham_mpd8,cell_area_um2,3.10296e+06
bonham_mpd8,core_area_um2,5.27006e+06
bonham_mpd8,die_area_um2,5.32841e+06
bonham_mpd8,excepted_endpoints,48346
bonham_mpd8,exceptions,10
bonham_mpd8,hold_slack_ns,0.021924
bonham_mpd8,max_delays_ns,46.667
bonham_mpd8,period_ns,6.667
bonham_mpd8,power_mw,207.084
bonham_mpd8,setup_slack_ns,0.278396
bonham_mpd8,synth_cells,162933
bonham_mpd8,timed_endpoints,144820
bonham_mpd8,wire_length_um,9.01243e+06
