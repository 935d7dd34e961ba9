# Lane boundary: drivers, loads, budgets and derates, shared by every mode

# Electrical environment and on-chip variation
# The timing views are written with neither the slow library's driving cells nor derates, because the
# parent puts its own drivers and derates on the view's arcs. The abstract step sets ::timing_view for that.
if {![info exists ::timing_view]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
    set_timing_derate -early 0.95 -cell_delay
    set_timing_derate -late 1.05 -cell_delay
    set_timing_derate -early 0.95 -net_delay
    set_timing_derate -late 1.05 -net_delay
}
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set pixel_clock [at_mean_arrival clk_pix]

# Distribution, result and neighbour links
# Every such port is registered on both sides. Of the 8 ns cycle, the sending lane or top register takes 3.7 ns
# to its pin, the channel and the clock skew between partitions 0.3 ns, and the receiving lane 3.75 ns from its
# pin to the register, with 0.25 ns of uncertainty.
set link_inputs [get_ports {dist_in_* res_in_* nbr_w_in_* nbr_e_in_*}]
set link_outputs [get_ports {dist_out_* res_out_* nbr_w_out_* nbr_e_out_*}]
set_input_delay {*}$pixel_clock -max 4.0 $link_inputs
set_input_delay {*}$pixel_clock -min 0.1 $link_inputs
set_output_delay {*}$pixel_clock -max 4.3 $link_outputs
set_output_delay {*}$pixel_clock -min -0.1 $link_outputs

# Pixel reset
# rst_n comes from a reset pipeline register of the top that stands beside the pin. Its release fans out to
# every register of the lane, so the tree inside gets most of the cycle, and the release is timed as recovery
# and removal.
set_input_delay {*}$pixel_clock -max 1.0 [get_ports rst_n]
set_input_delay {*}$pixel_clock -min 0.1 [get_ports rst_n]
# The pin also asserts the tree through the reset gate, but the gate never releases it: reset_release is
# cleared while the pin is low, so the gate is still closed when the pin rises. An assertion in the RTL
# checks this at every rising edge of the pin. Synthesis reads this file without the exception (see the
# tools notes).
if {![info exists ::synthesis]} {
    set_false_path -rise_from [get_ports rst_n] -through [get_pins -of_objects [get_nets gated_reset_n] -filter "direction == output"]
}

# Edge ties
# The top ties these from LANES with a tie cell beside the pin, so they settle long before any edge. The
# classifier and the fit engine read them without a register, and they get the same budget as the reset.
set_input_delay {*}$pixel_clock -max 1.0 [get_ports {edge_west edge_east}]
set_input_delay {*}$pixel_clock -min 0.1 [get_ports {edge_west edge_east}]

# Test ports
set_input_delay {*}$pixel_clock -max 4.0 [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$pixel_clock -min 0.1 [get_ports {scan_en test_mode scan_in[*]}]
set_output_delay {*}$pixel_clock -max 4.3 [get_ports {scan_out[*]}]
set_output_delay {*}$pixel_clock -min -0.1 [get_ports {scan_out[*]}]
