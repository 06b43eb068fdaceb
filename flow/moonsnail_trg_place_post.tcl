# the scan_en and test_mode trees, the pass-through bus and the partitions'
# output buffers are released, so that later repairs may size them and give
# their long nets antenna diodes
unset_dont_touch [get_cells {scan_en_buffer_* test_mode_buffer_* pass_bus_buffer_* partition_output_*}]
unset_dont_touch [get_nets {scan_en scan_en_net_* test_mode test_mode_net_* pt_mid_* pass_bus_net_*}]
global_connect
