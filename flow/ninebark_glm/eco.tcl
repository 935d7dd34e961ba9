# Top ECO on the routed database

# Clock skew
# Routed, the pixel clock reaches the input stage and the pipes up to 0.32 ns before the lanes' registers, which
# the tree builder's placement estimate did not show. The routed tree is evened out on the extracted wires.
repair_clock_tree -max_skew 0.2

# Early clock gates
# On the routed tree, the builder's gates of the east arm let their registers see the pixel clock up to 0.27 ns
# before the latest registers in the west strip. A gate whose registers come more than 0.22 ns before the
# latest register of the pixel clock gets a buffer ahead of it, and the nets that changed are routed again.
proc pixel_clock_arrival {pin} {
    with_output_to_variable text [list report_arrival -scene slow -digits 5 $pin]
    if {![regexp {\(clk_pix \^\) r\s+\S+:(\S+)} $text -> late]} { return "" }
    return $late
}
set arrivals {}
foreach register [instances_of sg13g2_sdfrbpq*] {
    set arrival [pixel_clock_arrival [get_pins [$register getName]/CLK]]
    if {$arrival ne ""} { lappend arrivals $arrival }
}
set latest [tcl::mathfunc::max {*}$arrivals]
proc first_register {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match sg13g2_sdfrbpq* [[$inst getMaster] getName]]} { return [get_pins [$inst getName]/CLK] }
        if {[string match clkbuf_* [$inst getName]]} {
            set pin [first_register [[$inst findITerm X] getNet]]
            if {$pin ne ""} { return $pin }
        }
    }
    return ""
}
set early {}
foreach gate [instances_of sg13g2_slgcp_*] {
    set pin [first_register [[$gate findITerm GCLK] getNet]]
    if {$pin eq ""} continue
    set arrival [pixel_clock_arrival $pin]
    if {$arrival ne "" && $arrival < $latest - 0.22} { lappend early $gate }
}
if {[llength $early] > 0} {
    foreach inst [instances_named FILLER_*] { odb::dbInst_destroy $inst }
    global_route -start_incremental
    foreach gate $early {
        lassign [[$gate findITerm CLK] getAvgXY] found x y
        insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins [$gate getName]/CLK] -location [list [um $x] [um $y]] \
            -buffer_name gate_clock_delay -net_name gate_clock_delay_net
    }
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $build/reports/eco_drc.rpt
    filler_placement -prefix FILLER_ {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    if {[info exists fill_run]} { trim_fill FILLER_ $fill_run }
    extract_parasitics -for_timing
}
puts "eco: latest pixel clock register at [format %.3f $latest] ns, [llength $early] early clock gates delayed"

# Timing and router markers
set_opt_config -area_per_period 10
repair_routed_layout $build $hold_margin

# Antennas
# Routing can leave a long wire just over its ratio at a lane input, where a diode does not help, since
# the rule gives no credit for one. Each such pin gets a buffer beside it, which takes the long wire, and
# the fill is laid again around the new cells.
set antennas [check_antennas -report_file $build/reports/eco_antenna.rpt]
puts "eco: $antennas antenna violations"
if {$antennas > 0} {
    foreach inst [instances_named FILLER_*] { odb::dbInst_destroy $inst }
    set report [open $build/reports/eco_antenna.rpt]
    set lane_pins [lsort -unique [regexp -all -inline -line {^\s*Pin:\s+(\S+) \(glm_lane\)} [read $report]]]
    close $report
    global_route -start_incremental
    foreach {line name} $lane_pins {
        set pin [get_pins $name]
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $pin -location [list [expr {[um $x] + 4.0}] [um $y]] \
            -buffer_name antenna_buffer -net_name antenna_net
    }
    detailed_placement
    global_route -end_incremental
    repair_antennas sg13g2_antennanp -ratio_margin 10
    detailed_route -output_drc $build/reports/eco_drc.rpt
    filler_placement -prefix FILLER_ {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    if {[info exists fill_run]} { trim_fill FILLER_ $fill_run }
    puts "eco: [expr {[llength $lane_pins] / 2}] lane pins buffered, [check_antennas] antenna violations left"
}
