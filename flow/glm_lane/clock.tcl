# Lane clock tree

# The Liberty fanout limit of 8 binds the tree too, so leaves take at most 8 sinks.
# Synthesis gives about 1,050 clock gates, most with four or five registers spread over 50 to 80 um, and a few
# hundred registers behind the fit table's gates spread over 500 um and more. The builder makes a tree under
# every gate, so a cluster span under the spread of a gate's registers splits each small gate into two leaves
# below a root buffer, and leaves two registers a buffer behind the spread gates. A span of 250 um lets one
# leaf serve a small gate. No root cell is forced, so that each gate's leaf is sized to its load.
# The builder passes its skew bound by what it sets aside for routing, so it aims at 0.2 ns to keep the
# routed tree inside the plan's 0.3 ns.
set_wire_rc -clock -layer Metal4
clock_tree_synthesis -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_size 8 -sink_clustering_max_diameter 250 -max_skew 0.2
set_propagated_clock [all_clocks]
