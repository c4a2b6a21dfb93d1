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

Detailed routing reached 0 violations in 12 iterations. Because global
routing had been redone after antenna repair, 387 nets broke an antenna rule
this time. Three rounds of repair (1,193, 151 and 29 diodes), each with a
full detailed route, left 6 nets, and the stage took 62 minutes. The diodes
should go in after the last global route.

eco-1 then read the flow's own extraction of the routed database::

    eco: before repair, setup WNS 0.377 ns TNS 0.000 ns (ss), hold WNS 0.112 ns (ss) -0.007 ns (ff)
    eco: before repair, 209 slew and 0 capacitance misses
    eco: 1253 nets to route again

It resized 126 cells and added 252 buffers and 7 hold buffers, but its
detailed route converged slowly (1,064 violations after 8 iterations, 25
minutes in) and was stopped by hand so that the sign-off could run in the
time left. The final database, DEF, netlist, abstract and GDS of signoff-2
were therefore written by the finish script from route-3's database
directly, and the views from them by the view scripts; ``make views`` runs
the eco stage again. The GDS streamed with all 429,976 vias of the DEF.

On the flow's extraction the clock report fails two figures on the routed
database::

    pix_clk  slow     5681     2.763     3.458     4.026   1.263    0.559    0.609
    clock_report: FAIL pix_clk slow port_offset 0.559 ns, limit 0.500 ns
    clock_report: FAIL pix_clk slow macro_offset 0.609 ns, limit 0.500 ns

The port registers were within 0.343 ns of the mean on placement estimates
after the tree, and routing moved them by over 0.2 ns. The same report with
``CLOCK_LIMITS="skew=0.1"`` failed six figures and exited with 1, as a
check must on a bad input.

signoff-2
---------

The whole sign-off on route-3's final database took 28 minutes::

    SIGNOFF FAIL kangaroo_tnr (not signed off): 25 passed; failed: slack, clocks, electrical; open: antenna, record

Structure now passes with the unused APB bits listed. DRC (no marker), LVS,
equivalence, routing, IR drop (0.54%) and the goals passed again. The SRAM
clock pins left the slew report: their worst was 1.98 ns in signoff-1 and
is under 0.5 ns now. What failed:

- ``slack``: hold at ff missed by 5 ps on one endpoint,
  ``u_reorder.read_address[5]`` to the ``SCD`` pin of
  ``u_reorder.write_address[1]``, in both modes. Setup is +0.377 ns at ss.
- ``electrical``: 211 pins over 0.5 ns at ss (549 in signoff-1). The worst,
  1.233 ns, is the input of ``clkbuf_leaf_48`` on a long branch of the
  register tree, with 48 antenna diodes on such nets; SRAM address and data
  pins reach 0.56 ns. The capacitance misses are gone.
- ``clocks``: the ``pix_clk`` port registers lie up to 0.559 ns from the
  mean at ss (bound 0.5), 31 of 235; the worst, the prefetch FIFO's
  ``taken_data`` registers, were delayed at the tree as early ones and came
  0.56 ns late once routed. 43 register clock pins exceed 150 ps at tt, the
  worst 808 ps behind those same delay buffers.
- ``antenna``: 6 nets (see above); ``record``: no ``runs/signoff.csv``.

=====================================  ===========  ===========  =========
figure                                 signoff-1    signoff-2    limit
=====================================  ===========  ===========  =========
setup slack, ss                        +0.481 ns    +0.377 ns    0
hold slack, ff                         +0.017 ns    -0.005 ns    0
slew misses, ss                        549          211          0
capacitance misses, ss                 9            0            0
worst SRAM clock pin slew, ss          1.98 ns      < 0.5 ns     0.5 ns
pix_clk port registers off the mean    0.468 ns     0.559 ns     0.5 ns
clock pins over 150 ps, tt             64           43           0
antenna nets                           1            6            0
DRC markers                            0            0            0
cells, utilization                     45,711,      47,730,      --
                                       48.18%       48.46%
=====================================  ===========  ===========  =========

Next, in order: let the eco stage finish (it repairs the slews and the hold
miss on extracted parasitics), move antenna repair after the last global
route, and replace the port-register delay buffers by a per-register choice
made on global-route parasitics, or drop them, since cts-5's port skew
(0.468 ns without the routing shift) passed.
