# Top level: four hardened lanes, stream split, merge, registers, memory BIST and TAP

set design ninebark_glm
set build $::env(BUILD_DIR)
set netlist $build/synth.v
set sdc constraints/ninebark_glm/func.sdc
set macros {}
set lane_build [file dirname $build]/glm_lane
set blocks [list [dict create lef $lane_build/glm_lane.lef \
    lib [dict create slow $lane_build/glm_lane_slow.lib typ $lane_build/glm_lane_typ.lib fast $lane_build/glm_lane_fast.lib]]]

# Floorplan
# The west strip is wider than the 60 um of the plan, because the stripe 1 to 2 link comes down it to
# u_lane2 beside the lane 0 results on their way to the merge register.
set west_strip 100.0
set lane_channel 25.0
set notch_gap 50.0
set notch_share 0.40
# The north margin is the corridor of the stripe 1 to 2 link and the BIST fail bits, which would otherwise
# crowd the horizontal channel. It holds rows for the repeaters of these wires.
set north_margin 50.0
set south_margin 20.0
set core_margin 4.80
set lane_halo 2.0
set lane_pin_zone 220.0
set link_strip_width 40.0
set link_strip_length 500.0
set corridor_region_length 300.0

# Pins
set pin_size_horizontal {1.0 0.2}
set pin_size_vertical {0.2 1.0}
set pin_pitch 0.84
set vertical_pin_pitch 0.96

# Routing and placement
set signal_layers Metal2-Metal5
set clock_layers Metal3-Metal5
set place_density 0.55
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# Clock tree and repair
# Hold is repaired 0.14 ns beyond the limit at the ends that miss it. Sign-off read the pixel inputs' hold
# 0.04 ns under the flow (+0.063 ns against +0.101 ns at s_axis_pix_tdata[8]), and the lane views carry the SRAM
# input paths only as setup and hold arcs of their pins.
set hold_margin 0.14
# The routed stages time on sign-off's extraction, so routed setup is aimed 0.1 ns over the 0.5 ns that the
# top keeps at sign-off.
set ::routed_setup_margin 0.6
# With test_mode free, the reset pin also reaches each lane's reset pin through the test bypass mux, within
# one 8 ns cycle from a 2 ns input delay and through the whole die. That path is live only in shift mode,
# where sign-off times it at the 50 ns shift clock, so the flow leaves out its setup check and keeps its hold check.
# Scan enable and test mode themselves are held by case analysis in every mode and switch only between
# cycles of the 50 ns shift clock, so their setup gets six cycles of the 8 ns clock.
set ::flow_exceptions {
    set_false_path -setup -from [get_ports rst_pix_n] \
        -to [get_pins -of_objects [get_cells -filter "ref_name == glm_lane" *] -filter "name == rst_n"]
    set_multicycle_path -setup 6 -from [get_ports {scan_en test_mode}]
    set_multicycle_path -hold 5 -from [get_ports {scan_en test_mode}]
}

# Routing
# Global routing capacity cut by layer, most on Metal2, where the cell pins crowd the tracks
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
# Decap in the east arm stands in runs of at most decap_run, next to the logic
set decap_run 60.0
# Fill stands only between cells: runs of fill longer than this are removed from the open rows
set fill_run 40.0

# Scan
# Bits 19 to 0 of the scan ports belong to the lanes, five each. The top's own chains are one a clock
# domain, two for the pixel clock, which holds most of the top's registers.
set scan_chain_list {
    {scan_in[20] scan_out[20] clk_pix}
    {scan_in[21] scan_out[21] clk_pix}
    {scan_in[22] scan_out[22] hclk}
    {scan_in[23] scan_out[23] tck}
}
set scan_max_flops 2000
set scan_skip_patterns {}
set scan_last_avoid {*sync*.meta*}
