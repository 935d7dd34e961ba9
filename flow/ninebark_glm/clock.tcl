# Top clock trees

# Each lane's clock pin is one sink here, since the lane's own tree lies inside its view. Leaves take at
# most 8 sinks because of the Liberty fanout limit, and skew is bounded as in the lane.
set_wire_rc -clock -layer Metal4
clock_tree_synthesis -buf_list {sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 \
    -sink_clustering_size 8 -sink_clustering_max_diameter 60 -max_skew 0.3
set_propagated_clock [all_clocks]
