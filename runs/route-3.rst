route-3: cts-11 to the final database
=====================================

cts-11 is the tree of ``cts-6.rst``: the SRAMs on a tree of their own whose
long branches the tree builder buffers every 600 um, with a chain of
repeaters from each tap to its SRAM pin (39 buffers), and one delay buffer
in front of the SRAM tree's root to meet the registers::

    cts: pix_clk SRAMs at 3.123 ns, registers at 3.336 ns (ss), 0 delay buffers
    cts: pix_clk SRAMs at 3.374 ns, registers at 3.332 ns (ss), 1 delay buffers
    cts: after repair, setup WNS 0.096 ns TNS 0.000 ns (ss), hold WNS 0.132 ns (ss) 0.047 ns (ff)

The pin furthest from the registers around it was
``u_reorder.u_slot0.u_macro/clk0``, the ring's write clock at the west end,
0.681 ns late at ss on placement estimates.

Global routing failed twice before it passed. The first time, incremental
routing after repair stopped on a clock net::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: u_apb.knot_register\[15\].knot_clk
    [ERROR GRT-0183] Net delaynet_9_pclk: heap underflow during 3D maze routing.

The stage now takes the tree's non-default rules off its 78 nets before
routing. The second time, incremental routing after repair (544 buffers
from slew and capacitance repair 20% inside the limits) overflowed where
the APB register clocks meet the filters at the die's centre::

    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The stage now routes the whole block again after repair, which takes 15 s,
and stops on overflow as the first route does. Both routes then had none,
and the stage ended at setup +0.031 ns at ss and hold +0.047 ns at ff.

Detailed routing of route-3 was still converging when this record was
committed (32 violations after the antenna rounds' reroutes, falling each
iteration), so its final figures and a sign-off on it were not reached in
this round. Its flow is the committed one.
