name,figure,value
track_partition,bench_frame_interval_cycles,320
track_partition,bench_record_latency_cycles,337
track_partition,bench_workload_end_ns,95497
track_partition,bench_workload_start_ns,6136
track_partition,cell_area_um2,528689
track_partition,core_area_um2,1.51642e+06
track_partition,die_area_um2,1.57136e+06
track_partition,excepted_endpoints,0
track_partition,exceptions,4
track_partition,hold_slack_ns,0.053861
track_partition,period_ns,7.142
track_partition,power_mw,38.7881
track_partition,setup_slack_ns,0.155985
track_partition,synth_cells,25645
track_partition,timed_endpoints,13562
track_partition,wire_length_um,2.82383e+06
