# Kangaroo-TNR functional mode

# Clocks
create_clock -name pix_clk -period 13.333 [get_ports pix_clk]
create_clock -name pclk -period 40.0 [get_ports pclk]
set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Test pins
# Scan and the reset bypass are off in functional use.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]
