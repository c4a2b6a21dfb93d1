route-2: the first routed block, and the whole sign-off on it
=============================================================

route-2 took cts-5 through global routing, antenna repair, detailed routing
and fill in 52 minutes on 8 threads. Global routing found no overflow, and
repair on its parasitics left setup at -0.091 ns (one endpoint) and hold at
+0.051 ns at ff. Detailed routing reached 0 violations in 12 iterations.
Three rounds of antenna repair followed (147, 26 and 3 nets, 688 diodes
in all), each with a full detailed route, and one net was left::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 1 net violations.
    route: 0 router violations

The GDS streamed with all 425,977 vias of the DEF. On the flow's own
extraction, setup was +0.482 ns at ss and hold +0.018 ns at ff.

signoff-1
---------

``signoff run signoff/kangaroo_tnr.toml -j 8 --out build/signoff/full`` took
22.5 minutes and failed five checks::

    SIGNOFF FAIL kangaroo_tnr (not signed off): 25 passed; failed: structure, antenna, clocks, electrical, record

Slack passed in both modes at all three corners (setup +0.481 ns at ss,
hold +0.017 ns at ff), and so did DRC (236 rules, no marker), LVS
(498,514 instances), equivalence, routing, IR drop (0.54%) and the goals
(75.0 Mpixel/s, latency 16 clocks). The failures and their causes:

- ``structure``: ``apb_prdata[31:28]`` are constant and ``apb_pwdata[31:28]``
  unread. No register has a field above bit 27, as the interface
  specification's register table shows, so both are listed under
  ``[[allow]]`` with that reason.
- ``antenna``: the one net that routing left, ``clknet_1_1_1_pix_clk_sram``,
  a leaf of the SRAM tree. The tree builder clustered macro sinks four at a
  time within 1,366 um, so this leaf wired SRAM clock pins in both macro
  rows (met3 side-area ratio 20,329 against 9,034 at
  ``u_reorder.u_slot3.u_macro/clk0``), and the net already had diodes.
- ``electrical``: 549 slew misses at ss. The 18 SRAM clock pins reached
  1.6 to 2.0 ns on those leaves, 282 antenna diode pins sat on slow nets,
  and SRAM address pins reached 0.73 ns; nine ``dout1`` pins of ring slots
  2 and 3 carried up to 32.9 fF against 27.56.
- ``clocks``: 64 register clock pins over 150 ps at tt, up to 703 ps at
  ``u_prefetch_long.prefetch.taken_delay[0]``. The ``clkbuf_4`` that
  delays early port registers sat at the leaf's driver, not at its loads.
  Port skew passed (0.468 ns for ``pix_clk`` at ss, bound 0.5).
- ``record``: ``runs/signoff.csv`` does not exist yet.

=====================================  ===========  ================
figure                                 signoff-1    limit
=====================================  ===========  ================
setup slack, ss                        +0.481 ns    0
hold slack, ff                         +0.017 ns    0
slew misses, ss                        549          0
capacitance misses, ss                 9            0
clock pins over 150 ps, tt             64           0
antenna nets                           1            0
DRC markers                            0            0
IR drop                                0.54%        3%
=====================================  ===========  ================

The fixes for the next run: one leaf buffer for each SRAM clock pin and
clock gate (macro clusters of one within 50 um), the port-register delay
buffer at the centre of its loads and a size up (``clkbuf_8``), slew and
capacitance repaired 20% inside their limits on global-route parasitics,
and a new ``eco`` stage that repairs slew, capacitance and hold on the
extracted parasitics of the routed database and routes again only the nets
that changed.
