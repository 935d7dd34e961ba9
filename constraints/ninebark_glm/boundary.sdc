# Top boundary: drivers, loads, derates and port budgets, shared by every mode

# Electrical environment and on-chip variation
# The hand-off timing views are written with neither the slow library's driving cells nor derates, because
# the chip puts its own on the view's arcs. The abstract step sets ::timing_view for that.
if {![info exists ::timing_view]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
    set_timing_derate -early 0.95 -cell_delay
    set_timing_derate -late 1.05 -cell_delay
    set_timing_derate -early 0.95 -net_delay
    set_timing_derate -late 1.05 -net_delay
}
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set pixel_clock [at_mean_arrival clk_pix]
set bus_clock [at_mean_arrival hclk]
set tap_clock [at_mean_arrival tck]

# Pixel stream
# The source abuts the notch edge below the pins and takes 2.8 ns of the cycle.
set_input_delay {*}$pixel_clock -max 2.8 [get_ports s_axis_pix_*]
set_input_delay {*}$pixel_clock -min 0.0 [get_ports s_axis_pix_*]

# Pixel reset
# Released in step with clk_pix by the chip and timed as recovery and removal at the input stage and the
# reset pipeline registers.
set_input_delay {*}$pixel_clock -max 2.0 [get_ports rst_pix_n]
set_input_delay {*}$pixel_clock -min 0.0 [get_ports rst_pix_n]

# Results
# The packer sits across the die and needs the last 4.0 ns.
set_output_delay {*}$pixel_clock -max 4.0 [get_ports m_axis_res_*]
set_output_delay {*}$pixel_clock -min 0.0 [get_ports m_axis_res_*]

# Register bus
set bus_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*]
    ahb_hwdata[*] ahb_hready hresetn}]
set_input_delay {*}$bus_clock -max 9.0 $bus_inputs
set_input_delay {*}$bus_clock -min 0.0 $bus_inputs
set_output_delay {*}$bus_clock -max 9.0 [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp irq}]
set_output_delay {*}$bus_clock -min 0.0 [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp irq}]

# TAP
set_input_delay {*}$tap_clock -max 20.0 [get_ports {tms tdi trst_n}]
set_input_delay {*}$tap_clock -min 0.0 [get_ports {tms tdi trst_n}]
set_output_delay {*}$tap_clock -max 20.0 [get_ports tdo]
set_output_delay {*}$tap_clock -min 0.0 [get_ports tdo]

# Test ports
# Bits 19 to 0 pass straight to the lanes' chains, bits 21 and 20 are the top's pixel clock chains, bit 22 its
# register bus chain and bit 23 its TAP chain.
set pixel_scan_in {}
set pixel_scan_out {}
for {set bit 0} {$bit < 22} {incr bit} {
    lappend pixel_scan_in "scan_in\[$bit\]"
    lappend pixel_scan_out "scan_out\[$bit\]"
}
set_input_delay {*}$pixel_clock -max 2.0 [get_ports [list scan_en test_mode {*}$pixel_scan_in]]
set_input_delay {*}$pixel_clock -min 0.0 [get_ports [list scan_en test_mode {*}$pixel_scan_in]]
set_output_delay {*}$pixel_clock -max 2.0 [get_ports $pixel_scan_out]
set_output_delay {*}$pixel_clock -min 0.0 [get_ports $pixel_scan_out]
set_input_delay {*}$bus_clock -max 2.0 [get_ports {scan_in[22]}]
set_input_delay {*}$bus_clock -min 0.0 [get_ports {scan_in[22]}]
set_output_delay {*}$bus_clock -max 2.0 [get_ports {scan_out[22]}]
set_output_delay {*}$bus_clock -min 0.0 [get_ports {scan_out[22]}]
set_input_delay {*}$tap_clock -max 2.0 [get_ports {scan_in[23]}]
set_input_delay {*}$tap_clock -min 0.0 [get_ports {scan_in[23]}]
set_output_delay {*}$tap_clock -max 2.0 [get_ports {scan_out[23]}]
set_output_delay {*}$tap_clock -min 0.0 [get_ports {scan_out[23]}]
