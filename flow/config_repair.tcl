# Kangaroo-TNR post-route repair settings

# Slew that a register clock pin may see at ss on routed parasitics
# Sign-off holds clock pins to 150 ps at tt; the routed database's slow
# register clock pins were 1.5 times slower at ss than at tt (signoff-5),
# so 0.20 ns at ss leaves about 10% of margin.
set clock_pin_slew_target 0.20

# Slew that any other clock net's loads may see at ss, inside the 0.5 ns
# that the constraints allow every net
set clock_net_slew_target 0.45

# Margins of the repair, in percent of the limits and in ns of setup
# The parasitics are extracted here, so the margins cover only the nets
# that are routed again, not the step from global route to extraction.
set repair_slew_margin 10
set repair_cap_margin 10
set repair_setup_margin 0.05

# Sites kept free on each side of a repaired cell when it is legalized
set repair_padding 2
