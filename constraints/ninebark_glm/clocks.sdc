# Top clocks in mission and memory BIST modes

# Pixel clock
create_clock -name clk_pix -period 8.0 [get_ports clk_pix]
set_clock_uncertainty -setup 0.25 [get_clocks clk_pix]
set_clock_uncertainty -hold 0.05 [get_clocks clk_pix]

# Register bus clock
create_clock -name hclk -period 20.0 [get_ports hclk]
set_clock_uncertainty -setup 0.25 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

# TAP clock
create_clock -name tck -period 100.0 [get_ports tck]
set_clock_uncertainty -setup 0.25 [get_clocks tck]
set_clock_uncertainty -hold 0.05 [get_clocks tck]
