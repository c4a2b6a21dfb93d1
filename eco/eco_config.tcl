# Kangaroo-TNR ECO settings

# Threads, 4 unless the make target passes its own
set eco_threads [expr {[info exists ::env(ECO_THREADS)] ? $::env(ECO_THREADS) : 4}]

# Cells that the ECO may add, move or resize, all counted together
set eco_cell_limit 250

# Sites kept free on each side of a new cell when it is legalized
# Cells legalized tight between locked ones left pins that the router
# could not reach without tearing up its neighbours' wires.
set eco_padding 2

# Rounds of moving each new cell to the middle of its pins
set eco_spread_rounds 30

# A dead gate takes over a new gate of its cell within this distance (um)
set eco_reuse_distance 200.0

# Slew that a new gate may give its net at ss on placement estimates,
# inside the 0.5 ns that the constraints allow
set eco_slew_target 0.4

# Rounds of timing repair and legalization of the changed paths
set eco_repair_rounds 6

# ECO nets that take the place of base nets, in order, as SELECT:NEXT
# Each link select then drives the base's own select net, and the long
# loop's second table select and state register need no copy.
set eco_rectify_groups {
    u_filter_long.u_motion_loop.select0:u_filter_long.u_motion_loop.next0
    u_filter_long.u_motion_loop.held1:u_filter_long.u_motion_loop.next1
}

# Cells within this distance (um) of a changed cell have their nets routed
# again with the changed ones, so that the router has the neighbourhood to
# work in
set eco_route_reach 10.0

# Rounds of antenna repair after the ECO's route, each with a route of its own
set antenna_rounds 1

# One rip-up of the nets of the violations that a route leaves
# The violations that two rip-ups left in link-9 were the same ten.
set clean_rounds 1
