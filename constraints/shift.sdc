# Kangaroo-TNR scan shift mode

# Clocks
# Both clocks shift at 20 MHz, still from their own pins and unrelated.
create_clock -name pix_clk -period 50.0 [get_ports pix_clk]
create_clock -name pclk -period 50.0 [get_ports pclk]
set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Test pins
# Shift selects the scan inputs, opens every clock gate and bypasses the reset synchronizers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]
