# Lane partition

set design glm_lane
set build $::env(BUILD_DIR)
set netlist $build/synth.v
set sdc constraints/glm_lane/func.sdc
set macros {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}
set blocks {}

# Floorplan
# The core is as wide as the 2P line buffer plus the two free north corners of about 300 um, and as tall as
# the starting utilization asks.
set core_sites 2708
set core_margin_x 4.80
set core_margin_y 3.78
set utilization 0.62
set sram_halo 10.0
set sram_pin_halo 4.0
set strip_buffer_gap 10.0
set capture_depth 11.34

# Boundary pins
set link_pin_layer Metal3
set link_pin_pitch 0.84
set link_pin_top_gap 6.0
set pin_size {1.0 0.2}

# Routing and placement
set signal_layers Metal2-Metal5
set clock_layers Metal3-Metal5
set place_density 0.62
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# Clock tree and repair
# Hold is repaired 0.1 ns beyond the limit at the ends that miss it, and nothing is kept in hand elsewhere.
set hold_margin 0.1

# Scan enable and test mode are held by case analysis in every mode and switch only between cycles of the
# 50 ns shift clock. The flow times them free so that their trees are built and hold is repaired, and gives
# their setup six cycles of the 8 ns clock.
set ::flow_exceptions {
    set_multicycle_path -setup 6 -from [get_ports {scan_en test_mode}]
    set_multicycle_path -hold 5 -from [get_ports {scan_en test_mode}]
}

# Routing
# Global routing capacity cut by layer, most on Metal2, where the cell pins crowd the tracks
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# Scan
# Five chains on the pixel clock, the only clock of the lane
set scan_chain_list {}
foreach index {0 1 2 3 4} { lappend scan_chain_list [list "scan_in\[$index\]" "scan_out\[$index\]" clk_pix] }
set scan_max_flops 2000
set scan_skip_patterns {}
set scan_last_avoid {*sync*.meta*}
