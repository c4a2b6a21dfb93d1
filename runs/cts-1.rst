cts-1: the stock tree
=====================

The first tree was built by ``clock_tree_synthesis`` as it comes, on the
placed database of place-1, with the SRAM clock pins left on ``pix_clk``.
Setup before repair was -4.195 ns at ss, and repair stalled at -3.2 ns, so
the run was stopped.

Two faults showed in the paths. The worst path started at ``scan_en``,
whose input delay counts from the registers' mean arrival once the tree
exists, and crossed 6,000 loads to the ``SCE`` pins of ``pclk`` flops
(slack -4.067 ns against the 13.333 ns crossing bound). Both sign-off modes
hold ``scan_en`` and ``scan_mode`` by case analysis, so those paths do not
exist at sign-off. The flow frees the pins only so that shift and capture
paths are repaired together, and their own paths are now false in the flow
sessions (``free_test_pins`` in the session setup).

The tree itself was skewed. The tree builder put the nine SRAMs and the six
clock gates on one tree and the 2,379 ungated registers on another, then
delayed the register tree by four buffers to meet the SRAMs. A path from an
ungated register into the merge pipeline lost 1.6 ns::

    6.632  u_config.cfg_slope[2]$_DFFE_PN0P_/CLK   (register tree, 4 delay buffers)
    4.903  u_merge.merge_lane[0].weight_14[3]$_SDFF_PP0_/CLK   (gate branch)
    -1.600 slack (VIOLATED)

The clock pin also drove 0.337 pF of wire to the tree's root at the die's
centre, with a slew of 2.5 ns at ss.

=============================================  ==========  ==========
figure (ss, placement estimates)               cts-1       cts-3
=============================================  ==========  ==========
setup WNS before repair                        -4.195 ns   -1.522 ns
clock skew on the worst pix_clk path           1.729 ns    0.464 ns
delay from the clock pin to its first buffer   1.882 ns    0.109 ns
=============================================  ==========  ==========

In cts-3 the worst path left was again ``scan_en`` into ``pclk`` flops
(-1.535 ns), before its paths were made false in the flow.

The fixes that followed: a plain ``buf_16`` at each clock pin (a clock
buffer there made the tree builder skip the whole clock, CTS-0105), the
SRAM clock pins held off the tree while it is built, and the test pins'
own paths left untimed in the flow.
