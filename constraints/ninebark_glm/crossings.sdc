# Clock domain crossings
# The three clocks are asynchronous. Every crossing is a synchronizer or a handshake whose data is held
# stable until it is acknowledged, so each path is bounded to the faster clock's period, from the launching
# register's clock pin, and has no hold check.

# Register bus and pixel clock
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_pix] 8.0
set_max_delay -ignore_clock_latency -from [get_clocks clk_pix] -to [get_clocks hclk] 8.0
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_pix]
set_false_path -hold -from [get_clocks clk_pix] -to [get_clocks hclk]

# TAP and pixel clock
set_max_delay -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk_pix] 8.0
set_max_delay -ignore_clock_latency -from [get_clocks clk_pix] -to [get_clocks tck] 8.0
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk_pix]
set_false_path -hold -from [get_clocks clk_pix] -to [get_clocks tck]
