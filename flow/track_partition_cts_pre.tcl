# the tree builder puts the clock gates on its macro tree, which by default
# groups them four to a buffer across the whole core (over 1,700 um of wire
# a gate) and balances every other branch to the slowest of those; gates
# are grouped within 200 um instead, and register clusters may reach 120 um
# so that the gated trees need a level less, which cuts the insertion delay
# that the top waits for
set cts_cluster_diameter 120
set cts_level_args {-macro_clustering_max_diameter 200 -macro_clustering_size 4}

# the tree drew over a quarter of the partition's power in release 1.0,
# mostly in sg13g2_buf_8 cells that drive four to eight clock pins, so it is
# built of smaller cells, with trunk buffers 150 um apart and without the
# dummy loads that balanced its branches
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4}
set cts_buffer_distance 150
lappend cts_level_args -dont_use_dummy_load
