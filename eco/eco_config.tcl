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

# Units whose nets are left out of the place of the new gates that they feed
# The knee bits come from u_config, 300 to 400 um east of the delay line
# taps. Pulled both ways, the comparison settled between them, and 40 tap
# nets of the delay lines needed a buffer for slew (link-24).
set eco_far_units {u_config}

# Base nets that are left out of the place of the new gates in the same way
# The history and difference taps of a bit lie 150 to 390 um apart, more
# than a delay stage (sdfxtp_1) can drive at ss. The comparison sits at its
# difference taps, and each history tap takes a buffer: this kept the
# changed paths at +0.448 ns on placement estimates, against +0.341 ns the
# other way round (link-27, link-28).
set eco_far_nets {u_filter_long.u_history_delay.stages*}

# Weight of a base pin against a new one when a new gate is placed
set eco_base_pull 4.0

# A dead gate takes over a new gate of its cell within this distance (um)
set eco_reuse_distance 200.0

# A base net whose new loads lie further than this (um) from its driver
# gives them a buffer of their own beside the driver
# At 100 um, link-11 buffered 68 nets, most of them delay-line taps 110 to
# 390 um from the comparison, and took 4,130 nets up for routing; the short
# filter's state nets lie 1,130 to 1,250 um away.
set eco_tap_distance 500.0
set eco_tap_buffer sky130_fd_sc_hd__buf_4

# Reach over which a far unit's net gives its new loads a buffer
# At 150 um, six history taps of link-38 (stages 146 to 151) whose new
# loads lay 83 to 119 um away kept them on their sdfxtp_1 and reached 0.52
# to 0.66 ns at ss routed; the slew buffers later had no room left for them.
set eco_far_tap_distance 75.0

# A tap net longer than this (um) gets a second buffer halfway
set eco_repeat_distance 800.0

# Slew at ss on placement estimates over which a base net's new loads get
# a buffer of their own
set eco_tap_slew 0.45

# Cells of the limit kept free when those buffers are counted, for the
# timing repair that follows them and the sizing pass after the route
# At 10, link-38 ended its sizing pass at 247 of 250 cells, while 14
# nets over 0.45 ns at ss had found no room for a buffer before the route.
set eco_tap_reserve 5

# Slew that a new gate may give its net at ss on placement estimates
# At 0.25 ns (link-19) the new gates grew by 283 sizes and loaded the base
# nets that feed them: 65 base nets then needed a slew buffer instead of
# 61, and the changed paths kept +0.119 ns instead of +0.244 ns. The
# routed slews of signoff-e1 came within 0.1 ns of their placement
# estimates, so this target leaves that margin inside the limit of 0.5 ns.
set eco_slew_target 0.4

# Slew that the sizing pass (eco/eco_resize.tcl) allows a net at ss on the
# laid-out database's own extraction, 10% inside the limit as in the base's
# post-route repair
set eco_routed_slew_target 0.45

# The sizing pass keeps a size only where the worst setup slack at ss and
# the worst hold slack at ff stay at or above the lesser of this (ns) and
# their value before it
set eco_sizing_margin 0.02

# The sizing pass sizes up new cells on the worst setup path at ss until it
# reaches this slack (ns) or no size gains
# At 0.1, link-43 stopped at +0.106 ns with four of the five maj3_1 cells
# of the knee comparison's lower half still at their first size.
set eco_setup_goal 0.3

# Rounds of timing repair and legalization of the changed paths
set eco_repair_rounds 6

# Setup margin of that repair on placement estimates
# link-10's changed paths lost 0.42 ns from placement estimates to the
# extracted route; link-12 placed them at +0.007 ns with a margin of 0.05.
set eco_setup_margin 0.3

# ECO nets that take the place of base nets, in order, as SELECT:NEXT
# Each link select then drives the base's own select net, and the long
# loop's second table select and state register need no copy.
set eco_rectify_groups {
    u_filter_long.u_motion_loop.select0:u_filter_long.u_motion_loop.next0
    u_filter_long.u_motion_loop.held1:u_filter_long.u_motion_loop.next1
}

# Gap (um) kept between the obstructions that hold met5 during the ECO's
# route and every shape on met5: the layer's spacing is 1.6 um
set eco_met5_gap 1.7

# Gap (um) of the via4 obstructions around each via whose cut is on via4
# An M4M5 via is 1.42 um square with a 0.8 um cut in its middle, and cuts
# keep 0.8 um apart, so 0.49 um around the via lets a cut in at its own
# place only.
set eco_via4_gap 0.49

# Cells within this distance (um) of a changed cell have their nets routed
# again with the changed ones, so that the router has the neighbourhood to
# work in
set eco_route_reach 10.0

# Rounds of antenna repair after the ECO's route, each with a route of its own
# After link-17's one round, eight of the 1.2 mm tap nets were still over
# the rule with 94 diodes in; each round adds diodes where the last route
# left a violation. After link-39's third round one net was still over
# the rule, the repeater net of the loop_motion1[3] tap (eco_tap_53_net,
# side area ratio 7,925 on met3 against 7,834), so a fourth round runs
# where the third leaves any.
set antenna_rounds 4

# Rip-ups of the violations that a route leaves: the first takes up the
# nets in them, the second the nets of every cell within 3 um of them too
# The violations that two rip-ups of their own nets left in link-9 were
# the same ten, and link-12 met them again at the same a222oi_1.
set clean_rounds 2
