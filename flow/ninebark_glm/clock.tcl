# Top clock trees

# Each lane's clock pin is one sink here, since the lane's own tree lies inside its view. Leaves take at
# most 8 sinks because of the Liberty fanout limit, and skew is bounded as in the lane.
set_wire_rc -clock -layer Metal4
clock_tree_synthesis -buf_list {sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 \
    -sink_clustering_size 8 -sink_clustering_max_diameter 60 -max_skew 0.3
set_propagated_clock [all_clocks]

# Clock buffers of the input stage
# New cells join no region, so the placer moved the buffer under an input stage clock gate 630 um out of the
# region, and its registers came 0.7 ns late. Clock buffers whose loads all stand in the region join it.
set region_group [[ord::get_db_block] findGroup input_stage]
set members [lmap inst [$region_group getInsts] { $inst getName }]
set joined 0
for {set round 0} {$round < 8} {incr round} {
    set added 0
    foreach buffer [instances_named clkbuf_*] {
        if {[$buffer getGroup] ne "NULL"} continue
        set loads [lmap iterm [[[$buffer findITerm X] getNet] getITerms] {
            if {[$iterm isInputSignal]} { [$iterm getInst] getName } else continue
        }]
        if {[llength $loads] == 0} continue
        if {[llength [lmap load $loads { if {$load in $members} continue else { set load } }]] > 0} continue
        $region_group addInst $buffer
        lappend members [$buffer getName]
        incr added
    }
    incr joined $added
    if {$added == 0} break
}
detailed_placement
puts "clock: $joined clock buffers join the input stage region"

# Lane clock pins
# The check of the whole pixel clock counts each lane at its pin plus its view's longest insertion, so the
# four pins should see the clock together. The builder left the lane nearest the root two levels shallower,
# 0.2 ns ahead of the others, so buffers go ahead of any lane pin more than 0.08 ns ahead of the latest at the
# slow corner.
estimate_parasitics -placement
set lane_pins [lmap lane [instances_of glm_lane] { get_pins [$lane getName]/clk_pix }]
proc lane_clock_arrival {pin} {
    with_output_to_variable text [list report_arrival -scene slow -digits 5 $pin]
    if {![regexp {\(clk_pix \^\) r\s+\S+:(\S+)} $text -> late]} { error "clock: no arrival at [get_full_name $pin]" }
    return $late
}
set added 0
for {set round 0} {$round < 4} {incr round} {
    set arrivals [lmap pin $lane_pins { lane_clock_arrival $pin }]
    set latest [tcl::mathfunc::max {*}$arrivals]
    set early {}
    foreach pin $lane_pins arrival $arrivals {
        if {$arrival < $latest - 0.08} { lappend early $pin }
    }
    if {[llength $early] == 0} break
    foreach pin $early {
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pin -location [list [expr {[um $x] - 10.0}] [um $y]] \
            -buffer_name lane_clock_delay -net_name lane_clock_delay_net
        incr added
    }
    estimate_parasitics -placement
}
detailed_placement
puts "clock: $added buffers ahead of early lane clock pins, lane pins at [lmap pin $lane_pins { format %.3f [lane_clock_arrival $pin] }] ns"
