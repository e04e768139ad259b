name,figure,value
acq_cluster,bench_channel_ms_cycles,4088
acq_cluster,bench_sustained_from_ns,3.17449e+06
acq_cluster,bench_sustained_to_ns,3.31968e+07
acq_cluster,bench_tail_cycles,41
acq_cluster,cell_area_um2,506871
acq_cluster,core_area_um2,1.30827e+06
acq_cluster,die_area_um2,1.32719e+06
acq_cluster,excepted_endpoints,0
acq_cluster,exceptions,6
acq_cluster,hold_slack_ns,0.036796
acq_cluster,period_ns,7.843
acq_cluster,power_mw,10.6669
acq_cluster,setup_slack_ns,0.416118
acq_cluster,synth_cells,23318
acq_cluster,timed_endpoints,30924
acq_cluster,wire_length_um,1.39536e+06
