# Lane clock tree

# The Liberty fanout limit of 8 binds the tree too, so leaves take at most 8 sinks. The tree builder would
# otherwise spend up to 0.9 ns of skew on the data paths, so its skew is bounded. It puts each SRAM's clock
# gate early, which leaves the 512x32 read into its capture register about 0.4 ns of the skew in hand.
set_wire_rc -clock -layer Metal4
clock_tree_synthesis -buf_list {sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 \
    -sink_clustering_size 8 -sink_clustering_max_diameter 60 -max_skew 0.3
set_propagated_clock [all_clocks]
