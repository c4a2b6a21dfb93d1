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

# Clock nets that the largest buffer cannot drive are split
# A net whose loads see more than the slew target at ss on placement
# estimates after upsizing, or whose furthest load lies more than this far
# from its driver, is cut in two, a pass at a time.
set clock_split_distance 300.0
set clock_split_passes 3

# Slew that a clock buffer's input may see at ss on placement estimates
# Routed, the upper nets of route-10 gave their leaf buffers 1.1 to 1.3
# times their estimated slew, so 0.38 ns keeps them within the 0.5 ns
# that the constraints allow every net.
set clock_net_slew_target 0.38

# The clock port buffers' nets run about 2 mm to the tree's roots, which
# gave the roots 0.51 to 0.53 ns at ss once routed: a repeater every so
# many microns. At 600 um pix_clk took three, and with the splits its
# registers' mean arrival rose from 3.82 to 4.46 ns at ss on route-10's
# placement, which every output budget pays; one serves the slew.
set clock_port_repeat_spacing 1000.0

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

# Setup margin of the repairs after the tree and at global route
# The short prefetch FIFO's count path lost 0.30 ns from the tree's repair
# (+0.134 ns) to sign-off (-0.168 ns) on route-10, to the antenna diodes
# and the routed wire; the ECO stage keeps setup_margin.
set early_setup_margin 0.3

# Slew repair after the tree, on placement estimates
# Antenna repair at global route puts diodes on the long nets after their
# drivers were sized: 1,916 diodes took the global-route slew misses from
# none to 318 on route-10. Nets longer than the wire limit get repeaters,
# which also shortens the wire that each gate collects for its antenna
# ratio; route-10's slow long nets ran 680 to 1,100 um with up to 45 diodes.
# At a 50% margin (cts-18) the repair had not ended its first pass over
# the 44,747 nets after 26 minutes, so it keeps global route's 20%.
set tree_slew_margin 20
set tree_cap_margin 20
set max_wire_length 500
