route-4: the FRAME_HEIGHT RTL from synthesis to the final database
==================================================================

The RTL gained the FRAME_HEIGHT register and the control for missing
short rows, and the SRAM derates rose from 1.10 and 0.90 to 2.30 and 0.42.
Everything was therefore built again from synthesis, with the flow changes
of ``71fb9ac``: a leaf buffer for every group of registers that hangs on a
clock branch, antenna repair after the last global route, and a hold margin
of 0.1 ns.

Synthesis and placement (place-3)
---------------------------------

Synthesis gave 31,201 cells (30,107 before). The floorplan grew the logic
band by 6.8 um to keep 46%::

    floorplan: core 3760.04 x 1710.88 um, logic band about 638 um
    floorplan: utilization 45.96% (target 46% +/- 1)

The first placement of the new RTL missed by 35 ps on the write-back
FIFO's filler count: the test for rows still to add, a multiplexer and a
three-input 21-bit sum ran in one clock. The rows now pass through a
register of their own on the way into the count, which keeps the test off
the adder and leaves the behaviour at the ports as it was (all twelve bench
runs pass). The second placement met timing with margin::

    setup WNS 0.433 ns, TNS 0.000 ns (ss_100C_1v60)
    cells 42744, 436525 um2; taps 61120 um2; SRAMs 2560846 um2

``.ci/run`` repeated it on a clean clone of ``71fb9ac`` with the same
figures in 10 minutes.

Clock tree (cts-12)
-------------------

The new step hung 14 groups of branch registers on leaf buffers of their
own::

    cts: 14 leaf buffers for registers on the tree's branches
    cts: pix_clk port registers at the mean 3.363 ns (ss), 37 early ones delayed on 8 leaves
    cts: after repair, setup WNS 0.212 ns TNS 0.000 ns (ss), hold WNS 0.350 ns (ss) 0.092 ns (ff)

On placement estimates the pix_clk registers spread over 0.545 ns at ss and
the port registers lie within 0.212 ns of the mean (0.343 and 0.559 ns in
route-3 before and after routing). The project's clock report still puts
the west ring SRAM's write clock 0.661 ns after the mean, which is over its
own 0.5 ns bound; setup and hold through the SRAMs are timed with it.

Global and detailed route (route-4)
-----------------------------------

Repair on global-route parasitics resized 2,093 cells and added 485
buffers for 2,286 slew misses, and left setup at -0.092 ns on the
estimates. Antenna repair then ran on that last global route (2,221
diodes, 16 of them on clock nets, and 831 jumpers), and setup read
-0.206 ns with them::

    global_route: 2221 antenna diodes, 16 on clock nets
    global_route: setup WNS -0.206 ns TNS -1.053 ns (ss), hold WNS 0.350 ns (ss) 0.098 ns (ff)

Detailed routing reached 0 violations in 15 iterations, and found 87
antenna nets, against 387 in route-3. Three rounds of repair, each with a
detailed route, left none::

    [INFO ANT-0002] Found 87 net violations.
    [INFO ANT-0002] Found 11 net violations.
    [INFO ANT-0002] Found 2 net violations.
    [INFO ANT-0002] Found 0 net violations.
    route: 0 router violations

Global routing took 6 minutes, and detailed routing with its antenna rounds 59.

Eco stage (eco-2, stopped)
--------------------------

The eco stage read the flow's own extraction of route-4's database, and its
repair mended most slew misses on the parasitics that routing gave::

    eco: before repair, setup WNS 0.188 ns TNS 0.000 ns (ss), hold WNS 0.274 ns (ss) 0.065 ns (ff)
    eco: before repair, 581 slew and 0 capacitance misses
    eco: after repair, setup WNS 0.188 ns TNS 0.000 ns (ss), hold WNS 0.341 ns (ss) 0.100 ns (ff)
    eco: after repair, 129 slew and 0 capacitance misses
    eco: 46908 cells locked, 615 new or resized ones free to move
    eco: 1121 nets to route again

With the unchanged cells locked and only the changed nets taken up, the
detailed route still started from 19,837 violations, 10,738 of them met1
shorts, where the new and resized cells filled gaps under kept wires. It
fell to 11,160 in three iterations of about 4 to 13 minutes and was
stopped. The stage was then changed to take up every signal wire after
legalization and route the block again on the kept global routes, as the
first detailed route had done (eco-3).

Eco stage (eco-3, stopped)
--------------------------

eco-3 repeated eco-2's repair with the same figures and then routed all
43,889 signal nets again. It started from 23,218 violations (the first
detailed route from 19,017) and fell fast at first, but its last iterations
ran on one thread for 9 minutes each over a few dense spots of met1::

    eco: wires of 43889 nets taken up
    [INFO DRT-0199]   Number of violations = 23218.
    [INFO DRT-0199]   Number of violations = 12383.
    [INFO DRT-0199]   Number of violations = 1690.
    [INFO DRT-0199]   Number of violations = 364.
    [INFO DRT-0199]   Number of violations = 364.

It was stopped after 14 iterations and 67 minutes of routing, with 364
violations left (315 of them met1 shorts and spacing), so that the session
could land. The first detailed route of the same placement reached 0 in 15
iterations and 25 minutes, so the 615 new and resized cells, legalized into
the gaps between locked cells, are the likely cause; that was not measured.
Two ways remain open: give the repair a placement padding so that new cells
do not pack against their neighbours, or move the slew repair of the
diodes' nets ahead of detailed routing by repairing again after antenna
repair at global route.

signoff-3
---------

So that the sign-off would not wait for the eco stage, route-4's routed
database was finished, written to GDS (439,283 vias, all in the stream)
and signed off from a folder of its own, through a copy of
``signoff/kangaroo_tnr.toml`` whose ``[files]`` and ``[[macro]]`` paths
point there. The run took 25 minutes::

    SIGNOFF FAIL kangaroo_tnr (not signed off): 25 passed; failed: antenna, slack, clocks; open: electrical, record

Antenna, slack and clocks failed only on rows of ``signoff/pending`` that
no longer fail: no antenna net, setup +0.188 ns at ss, hold +0.066 ns at
ff, and the pix_clk port registers within 0.452 ns of the mean. What still
fails:

- ``electrical``: 588 pins over 0.5 ns at ss. 380 are antenna diodes on
  nets whose drivers were sized at global route before the diodes went in
  (worst 0.905 ns), 75 are clock leaf buffer inputs (up to 0.596 ns), 11
  are ring SRAM address pins (up to 0.666 ns), and the rest are data and
  clock pins elsewhere.
- ``clocks``: 37 of 6,262 register clock pins over 150 ps at tt, the worst
  430 ps at ``u_reorder.write_data[15]``.

=====================================  ===========  ===========  =========
figure                                 signoff-2    signoff-3    limit
=====================================  ===========  ===========  =========
setup slack, ss                        +0.377 ns    +0.188 ns    0
hold slack, ff                         -0.005 ns    +0.066 ns    0
slew misses, ss                        211          588          0
capacitance misses, ss                 0            0            0
pix_clk port registers off the mean    0.559 ns     0.452 ns     0.5 ns
clock pins over 150 ps, tt             43           37           0
antenna nets                           6            0            0
DRC markers                            0            0            0
power, workload                        --           115.5 mW     --
cells, utilization                     47,730,      47,101,      --
                                       48.46%       48.32%
=====================================  ===========  ===========  =========

On the same database ``make scan-check`` shifted through all nine chains
(726 to 748 flops on pix_clk, 365 on pclk) and printed SCAN PASS, and
``make four-state`` passed on the RTL. The clock report was not run on it.

signoff-4
---------

The final files of signoff-3's folder were then copied into the flow's
folder and signed off with the committed configuration and ``--record``,
which wrote ``runs/signoff.csv``. The run took 27 minutes at 14 cores and
gave signoff-3's figures::

    SIGNOFF FAIL kangaroo_tnr (not signed off): 27 passed; failed: record; open: clocks, electrical

``record`` failed only on its own pending row, which has been removed with
the file written. Slew at ss and clock slew at tt remain open.
