name,figure,value
acq_cluster,bench_channel_ms_cycles,4088
acq_cluster,bench_sustained_from_ns,3.17449e+06
acq_cluster,bench_sustained_to_ns,3.31968e+07
acq_cluster,bench_tail_cycles,41
acq_cluster,cell_area_um2,518100
acq_cluster,core_area_um2,1.30827e+06
acq_cluster,die_area_um2,1.32719e+06
acq_cluster,excepted_endpoints,0
acq_cluster,exceptions,6
acq_cluster,hold_slack_ns,0.119273
acq_cluster,period_ns,7.843
acq_cluster,power_mw,10.9611
acq_cluster,setup_slack_ns,0.565325
acq_cluster,synth_cells,23318
acq_cluster,timed_endpoints,30924
acq_cluster,wire_length_um,1.36361e+06
acq_top,bench_channel_ms_cycles,4088
acq_top,bench_sustained_from_ns,3.17449e+06
acq_top,bench_sustained_to_ns,3.31968e+07
acq_top,bench_tail_cycles,41
acq_top,cell_area_um2,753580
acq_top,core_area_um2,4.40788e+06
acq_top,die_area_um2,8.59078e+06
acq_top,excepted_endpoints,28396
acq_top,exceptions,12
acq_top,hold_slack_ns,0.088651
acq_top,max_delays_ns,47.843
acq_top,period_ns,7.843
acq_top,power_mw,59.4898
acq_top,setup_slack_ns,0.860447
acq_top,synth_cells,31368
acq_top,timed_endpoints,65483
acq_top,wire_length_um,2.82277e+06
acq_top_epoch_late_bound,bench_channel_ms_cycles,4088
acq_top_epoch_late_bound,bench_sustained_from_ns,3.17449e+06
acq_top_epoch_late_bound,bench_sustained_to_ns,3.31968e+07
acq_top_epoch_late_bound,bench_tail_cycles,41
acq_top_epoch_late_bound,cell_area_um2,728182
acq_top_epoch_late_bound,core_area_um2,4.40788e+06
acq_top_epoch_late_bound,die_area_um2,8.59078e+06
acq_top_epoch_late_bound,excepted_endpoints,28378
acq_top_epoch_late_bound,exceptions,12
acq_top_epoch_late_bound,hold_slack_ns,0.042906
acq_top_epoch_late_bound,max_delays_ns,47.843
acq_top_epoch_late_bound,period_ns,7.843
acq_top_epoch_late_bound,power_mw,96.449
acq_top_epoch_late_bound,setup_slack_ns,0.256728
acq_top_epoch_late_bound,synth_cells,30811
acq_top_epoch_late_bound,timed_endpoints,64951
acq_top_epoch_late_bound,wire_length_um,2.71897e+06
acq_top_rect,bench_channel_ms_cycles,4088
acq_top_rect,bench_sustained_from_ns,3.17449e+06
acq_top_rect,bench_sustained_to_ns,3.31968e+07
acq_top_rect,bench_tail_cycles,41
acq_top_rect,cell_area_um2,759051
acq_top_rect,core_area_um2,1.19479e+06
acq_top_rect,die_area_um2,6.7064e+06
acq_top_rect,excepted_endpoints,28390
acq_top_rect,exceptions,12
acq_top_rect,hold_slack_ns,0.091613
acq_top_rect,max_delays_ns,47.843
acq_top_rect,period_ns,7.843
acq_top_rect,power_mw,59.9757
acq_top_rect,setup_slack_ns,0.875213
acq_top_rect,synth_cells,31368
acq_top_rect,timed_endpoints,65483
acq_top_rect,wire_length_um,3.24017e+06
acq_top_time_overwrite,bench_channel_ms_cycles,4088
acq_top_time_overwrite,bench_sustained_from_ns,3.17449e+06
acq_top_time_overwrite,bench_sustained_to_ns,3.31968e+07
acq_top_time_overwrite,bench_tail_cycles,41
acq_top_time_overwrite,cell_area_um2,744258
acq_top_time_overwrite,core_area_um2,4.40788e+06
acq_top_time_overwrite,die_area_um2,8.59078e+06
acq_top_time_overwrite,excepted_endpoints,28388
acq_top_time_overwrite,exceptions,12
acq_top_time_overwrite,hold_slack_ns,0.087919
acq_top_time_overwrite,max_delays_ns,47.843
acq_top_time_overwrite,period_ns,7.843
acq_top_time_overwrite,power_mw,59.6176
acq_top_time_overwrite,setup_slack_ns,0.829862
acq_top_time_overwrite,synth_cells,31064
acq_top_time_overwrite,timed_endpoints,65206
acq_top_time_overwrite,wire_length_um,2.80525e+06
