# Lane, memory BIST mode

# Pixel clock
# The BIST controller at the top drives the SRAM test ports through the distribution chain at the full pixel rate.
create_clock -name clk_pix -period 8.0 [get_ports clk_pix]
set_clock_uncertainty -setup 0.25 [get_clocks clk_pix]
set_clock_uncertainty -hold 0.05 [get_clocks clk_pix]

# Test controls
# Memory BIST runs with functional clocking, so scan stays off.
set_case_analysis 0 [get_ports scan_en]
# Test mode takes the lane's reset straight from rst_n, past the release register, and is low while the March
# test runs.
set_case_analysis 0 [get_ports test_mode]

source constraints/glm_lane/boundary.sdc
