# Lane, functional mode

# Pixel clock
create_clock -name clk_pix -period 8.0 [get_ports clk_pix]
set_clock_uncertainty -setup 0.25 [get_clocks clk_pix]
set_clock_uncertainty -hold 0.05 [get_clocks clk_pix]

# Test controls
# Scan enable and test mode are held low in mission mode. The flow itself leaves them free so that the shift
# paths and the scan enable tree are repaired too.
set_case_analysis 0 [get_ports scan_en]
# Test mode takes the lane's reset straight from rst_n, past the release register, and is low in mission mode.
# Scan enable, not test mode, opens the clock gates.
set_case_analysis 0 [get_ports test_mode]

source constraints/glm_lane/boundary.sdc
