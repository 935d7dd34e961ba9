# Lane clock tree

# The Liberty fanout limit of 8 binds the tree too, so leaves take at most 8 sinks.
set_wire_rc -clock -layer Metal4
clock_tree_synthesis -buf_list {sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 -sink_clustering_enable \
    -sink_clustering_size 8 -sink_clustering_max_diameter 60
set_propagated_clock [all_clocks]
