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

# Clock gates as leaves
# A gate whose registers fit one leaf drives them itself. Otherwise the builder hangs one buffer under each
# gate for its four or five registers, about 1,000 buffers in all. The gate cell is weak, so only gates whose
# registers lie within 80 um of wire take no buffer: their edges stay under about 0.2 ns.
set leaf_gates {}
foreach gate [instances_of sg13g2_slgcp_*] {
    set sinks 0
    set registers 0
    set xs {}
    set ys {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
        if {[$iterm isOutputSignal]} continue
        incr sinks
        if {[string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} { incr registers }
    }
    set span [um [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
    if {$sinks > 0 && $sinks == $registers && $sinks <= 8 && $span <= 80.0} { lappend leaf_gates [$gate getName] }
}
set_cts_config -leaf_gates $leaf_gates
puts "clock: [llength $leaf_gates] clock gates drive their registers as leaves"
clock_tree_synthesis -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_size 8 -sink_clustering_max_diameter 250 -max_skew 0.2
set_propagated_clock [all_clocks]
