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
set west_strip 60.0
set lane_channel 25.0
set notch_gap 50.0
set notch_share 0.40
set north_margin 20.0
set south_margin 20.0
set core_margin 4.80
set lane_halo 2.0
set lane_pin_zone 220.0
set link_strip_width 40.0
set link_strip_length 500.0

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

# Scan
# Bits 15 to 0 of the scan ports belong to the lanes. The top's own chains are one a clock domain, two for
# the pixel clock, which holds most of the top's registers.
set scan_chain_list {
    {scan_in[16] scan_out[16] clk_pix}
    {scan_in[17] scan_out[17] clk_pix}
    {scan_in[18] scan_out[18] hclk}
    {scan_in[19] scan_out[19] tck}
}
set scan_max_flops 2000
set scan_skip_patterns {}
set scan_last_avoid {*sync*.meta*}
