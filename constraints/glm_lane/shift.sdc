# Lane, scan shift mode

# Shift clock
create_clock -name clk_pix -period 50.0 [get_ports clk_pix]
set_clock_uncertainty -setup 0.25 [get_clocks clk_pix]
set_clock_uncertainty -hold 0.05 [get_clocks clk_pix]

# Test controls
# Every register takes its scan input while shifting, and scan enable holds every clock gate open so that all
# chains see the shift clock.
set_case_analysis 1 [get_ports scan_en]
# Test mode takes the lane's reset straight from rst_n, so that shifting through the release register cannot
# reset the lane.
set_case_analysis 1 [get_ports test_mode]

source constraints/glm_lane/boundary.sdc
