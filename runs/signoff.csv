name,figure,value
moonsnail_trg,bench_frame_interval_cycles,320
moonsnail_trg,bench_record_latency_cycles,337
moonsnail_trg,bench_workload_end_ns,95497
moonsnail_trg,bench_workload_start_ns,6136
moonsnail_trg,cell_area_um2,400632
moonsnail_trg,core_area_um2,1.07014e+07
moonsnail_trg,die_area_um2,1.08523e+07
moonsnail_trg,excepted_endpoints,7266
moonsnail_trg,exceptions,32
moonsnail_trg,hold_slack_ns,0.05977
moonsnail_trg,max_delays_ns,7
moonsnail_trg,period_ns,7.142
moonsnail_trg,power_mw,176.055
moonsnail_trg,setup_slack_ns,0.112144
moonsnail_trg,synth_cells,6785
moonsnail_trg,timed_endpoints,21092
moonsnail_trg,wire_length_um,5.75251e+06
track_partition,bench_frame_interval_cycles,320
track_partition,bench_record_latency_cycles,337
track_partition,bench_workload_end_ns,95497
track_partition,bench_workload_start_ns,6136
track_partition,cell_area_um2,519187
track_partition,core_area_um2,1.51642e+06
track_partition,die_area_um2,1.57136e+06
track_partition,excepted_endpoints,0
track_partition,exceptions,3
track_partition,hold_slack_ns,0.063815
track_partition,period_ns,7.142
track_partition,power_mw,36.6761
track_partition,setup_slack_ns,0.385806
track_partition,synth_cells,25645
track_partition,timed_endpoints,16872
track_partition,wire_length_um,2.80959e+06
