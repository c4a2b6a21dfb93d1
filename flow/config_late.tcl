# Kangaroo-TNR flow settings after placement
#
# The clock tree and every later stage read these besides flow/config.tcl;
# synthesis, floorplan and placement do not, so a change here redoes only
# the stages from the clock tree on. The routing stages also read
# flow/config_route.tcl.

# Clock tree
set clock_port_buffer sky130_fd_sc_hd__buf_16
set clock_root_buffer sky130_fd_sc_hd__clkbuf_16
set clock_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set clock_cluster_size 20
set clock_cluster_diameter 60.0

# Long branches of every tree get a buffer every 300 um
# At 600 um the upper levels reached the leaf buffers at up to 0.6 ns at ss.
set clock_buffer_distance 300.0

# Slew that a clock buffer may give its loads at ss on placement estimates
set clock_slew_target 0.25

# The SRAM tree is repeated every 600 um, and delayed to the registers in
# steps of one buffer, about 0.25 ns at ss
set sram_repeater sky130_fd_sc_hd__clkbuf_16
set sram_repeater_spacing 600.0
set sram_delay_buffer sky130_fd_sc_hd__clkbuf_4
set sram_delay_step 0.25
set sram_delay_limit 12

# Registers within this distance of an SRAM clock pin are the ones that
# its read and write paths reach, as in the clock report
set sram_neighbourhood 300.0

# Leaf buffer for registers that the tree hangs on its branches
set branch_leaf_buffer sky130_fd_sc_hd__clkbuf_8

# Port registers earlier than this at ss are delayed by one buffer
set port_offset_target 0.15
set port_delay_buffer sky130_fd_sc_hd__clkbuf_8

# Timing repair after the tree
# The hold margin covers the step from estimated to extracted parasitics
# at the fast corner, which took 0.054 ns from the worst endpoint.
set setup_margin 0.05
set hold_margin 0.1
