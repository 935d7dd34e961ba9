# Top, scan shift mode

# Shift clocks
# The tester drives all three clocks from one 20 MHz source while shifting. Each chain holds one clock
# domain, so the only paths between the clocks are the functional crossings, which keep their bounds.
create_clock -name clk_pix -period 50.0 [get_ports clk_pix]
create_clock -name hclk -period 50.0 [get_ports hclk]
create_clock -name tck -period 50.0 [get_ports tck]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Test controls
# Every register takes its scan input while shifting, and scan enable holds every clock gate open so that all
# chains see the shift clock.
set_case_analysis 1 [get_ports scan_en]
# Test mode takes the lanes' resets straight from the pixel reset, so that shifting through the release
# pipelines cannot reset the lanes.
set_case_analysis 1 [get_ports test_mode]

source constraints/ninebark_glm/boundary.sdc
source constraints/ninebark_glm/crossings.sdc
