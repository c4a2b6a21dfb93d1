The release run: make signoff from an empty build folder
=========================================================

``make signoff SIGNOFF_FLAGS=--record ECO_SIGNOFF_FLAGS=--record`` writes
the views first and then runs two branches side by side: the base
revision's sign-off run and the project's checks, and the ECO revision's
layout, views, sign-off run and checks (``make eco-signoff``). The two
sign-off runs take turns on a lock, since with ``--record`` each writes
``runs/signoff.csv``. Each release is one such command in a fresh clone
of the repository with ``build`` linked to an empty folder under
``/var/cache``, at the flow's pinned eight threads (six for the ECO
layout). The newest release comes first; for release 1.0 the command ran
three times, and the first two tries are kept below as they ran.

Release 2.0, at ``77f562f``
---------------------------

One ``make signoff SIGNOFF_FLAGS=--record ECO_SIGNOFF_FLAGS=--record``
started at 03:50 on 2026-12-25 in a fresh clone of ``77f562f`` with
``build/`` linked to an empty folder under ``/var/cache``. It reached the
views at 06:21 (place-21 to edge-pins-6, 2 hours 31 minutes) and ended
``signoff: every step passed`` at 08:16. ``.ci/run`` ran on the same machine from
04:13 to 04:41 in a clone of the same commit, so the flow shared the
cores with it for its first half hour.

Every base stage wrote a database equal byte for byte to that of the
earlier fresh clone at ``a63b728`` (place-20 to edge-pins-5): ``cmp``
found ``1_synth.v``, ``3_place.odb``, ``4_cts.odb``, ``5_2_route.odb``,
``5_6_pin_slew.odb``, ``6_final.odb``, ``6_final.v`` and ``6_final.def``
equal. The stage lines repeated too::

    cts: after repair, setup WNS 0.318 ns TNS 0.000 ns (ss), hold WNS 0.271 ns (ss) 0.083 ns (ff)
    5_1_global_route: setup WNS 0.111 ns TNS 0.000 ns (ss), hold WNS 0.366 ns (ss) 0.085 ns (ff)
    route: 0 router violations
    5_3_repair: routed, setup WNS 0.534 ns (ss), hold WNS 0.192 ns (ss) 0.052 ns (ff)
    5_5_repair: routed, setup WNS 0.516 ns (ss), hold WNS 0.191 ns (ss) -0.039 ns (ff)
    5_6_pin_slew: 0 cells resized, 3 hold cells added, 21 nets routed again, 0 router violations, 0 nets with antenna violations
    5_7_edge_pins: 0 pins moved, 0 nets routed again, 0 router violations, 0 nets with antenna violations

The base branch's sign-off (signoff-21) ended::

    SIGNOFF PASS kangaroo_tnr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and left the ``kangaroo_tnr`` rows of ``runs/signoff.csv`` as signoff-20
had written them. Its DRC item ended 50 minutes into the run, and LVS 30. FOUR-STATE PASS,
the bench (23 runs), the clock report, SCAN PASS (808 to 817 flops on
each ``pix_clk`` chain, 365 on ``pclk``), the derate check, the
placed-design check and the loop report (+6.437 ns long, +6.026 ns short)
passed in the same branch.

The ECO branch laid the revision out on edge-pins-6 (link-45). Its
laid-out database equals link-44's and its final database equals
link-44a's (``cmp``), since the layout stage and its base are unchanged
and the sizing pass is the one of link-44a (``runs/eco-layout.rst``)::

    eco: after routing, 213 cells added, moved or resized, against a limit of 250
    eco_resize: eco_slew_0 placed 357.3 um from its driver
    eco_resize: eco_slew_1 placed 207.6 um from its driver
    eco: after sizing, cells added 215, removed 0, resized 2, moved 0; antenna diodes added 83

Its sign-off (signoff-e16) ended::

    SIGNOFF PASS kangaroo_tnr_eco: 30 passed; not applicable: rebuilt, levels, faults, record

with setup +0.328 ns at ss, hold +0.046 ns at ff, no slew or capacitance
miss, DRC clean, LVS passing and 215 cells added and 2 resized, and wrote
the ECO rows of ``runs/signoff.csv`` (setup and wire length changed from
signoff-e15's). In the same branch SCAN PASS (808 to 817 and 366 flops),
the loop report (+5.104 ns long, +6.042 ns short), the cell count by
function, the frozen report and its two fault runs, the link-off proof
(35,576 pairs) and its fault run (9 pairs unproven, as it must), and
``make eco-bench`` (24 of 24) passed. The run ended ``signoff: every step
passed`` at 08:16, 4 hours 26 minutes after it started.

After the run, ``make image-cells`` and ``make image`` on its base
database and GDS wrote ``runs/layout_cells.png`` and
``runs/layout_routed.png`` equal to the committed files, ``make
eco-image`` on its databases wrote ``runs/layout_eco.png``, and
``scripts/pin_order.tcl`` read edge-pins-6's pins back equal to
``doc/pin_order.txt``.

The released pin order and ungated chain ends, from a fresh clone at ``a63b728``
----------------------------------------------------------------------------------

One ``make signoff SIGNOFF_FLAGS=--record ECO_SIGNOFF_FLAGS=--record``
started at 21:32 on 2026-12-24 in a fresh clone of ``a63b728`` with
``build/`` linked to an empty folder. It placed the pins at
``doc/pin_order.txt`` and stitched chains that start and end on ungated
flops, and reached the views at 00:21 (place-20 to edge-pins-5, 2 hours
49 minutes). It was then stopped by hand, since its ECO branch would have
laid out the patch of that commit, whose comparison had missed setup on
edge-pins-4.

The clone was moved to ``da0be63`` and the same command run again from
00:23. ``flow/synth.tcl`` had changed, so make synthesized the base again;
the netlist was byte for byte the same, and no later stage was redone::

    flow: 1_synth.digest changed
    signoff: make signoff-run

Its base sign-off (signoff-19) failed its clocks item only because
``signoff/pending`` still held the port skew row of signoff-18 while the
port skew passed::

    fail pending/port_skew/func/ss_100C_1v60/pix_clk: nothing fails under the pending row kangaroo_tnr:clocks:port_skew/func/ss_100C_1v60/pix_clk: remove the row

It was stopped, and the row removed at ``0b0d848``. The ECO branch ran on
(link-44, signoff-e15, ``runs/eco-layout.rst``).

signoff-20 ran ``make views`` and ``signoff run signoff/kangaroo_tnr.toml
-j 8 --out build/signoff/full --record`` at ``0b0d848`` in a second fresh
clone, on a copy of the first clone's ``build/flow``, and then the base
branch's own checks by make. make extracted the intermediate stages' SPEF
again and wrote the GDS and views again from the same final database,
whose stages it kept. It ended::

    SIGNOFF PASS kangaroo_tnr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and FOUR-STATE PASS, the bench (23 runs), the clock report, SCAN PASS,
the derate check, the placed-design check, the loop report (+6.437 ns
long, +6.026 ns short) and ``make pin-order`` passed. ``make
image-cells`` and ``make image`` wrote the two base pictures from that
database.

None of this is a release: the base's stages and its sign-off ran at three
commits (their inputs' content unchanged between them), and the ECO
revision is not signed off.

The skip count change's base, from a fresh clone at ``27e0f17``
---------------------------------------------------------------

One ``make signoff SIGNOFF_FLAGS=--record ECO_SIGNOFF_FLAGS=--record`` in
a fresh clone of ``27e0f17`` (the skip count change), ``build`` linked to
an empty folder under ``/var/cache``, at the flow's pinned eight threads,
started at 15:30 on 2026-12-24 and reached the final database at 17:49,
2 hours 19 minutes later. Its stage lines (place-19 to edge-pins-3)::

    floorplan: utilization 46.47% (target 46% +/- 1)
    cts: after repair, setup WNS 0.321 ns TNS 0.000 ns (ss), hold WNS 0.330 ns (ss) 0.095 ns (ff)
    5_1_global_route: setup WNS 0.051 ns TNS 0.000 ns (ss), hold WNS 0.403 ns (ss) 0.083 ns (ff)
    route: 0 router violations
    5_3_repair: routed, setup WNS 0.468 ns (ss), hold WNS 0.266 ns (ss) 0.056 ns (ff)
    5_3_repair: clock_repeat_2 repeats delaynet_8_pclk (0.531 ns at ss) for 2 loads, 447 um from its driver
    5_4_repair: clock_repeat_3 repeats clock_repeat_2_net (0.590 ns at ss) for 2 loads, 442 um from its driver
    5_5_repair: routed, setup WNS 0.472 ns (ss), hold WNS 0.159 ns (ss) -0.062 ns (ff)
    5_5_repair: clock_repeat_4 repeats clock_repeat_3_net (0.631 ns at ss) for 2 loads, 452 um from its driver
    5_6_pin_slew: routed, setup WNS 0.472 ns (ss), hold WNS 0.100 ns (ss) -0.091 ns (ff)

Each repair pass judged hold with its new pclk repeater's net on
estimates, and found no miss, but each extraction after it put the
branch's capture clock later. The worst hold path at ff on 5_5_repair's
extraction is a scan hop from ``u_apb.clear_mask[2]`` into the SCD pin of
``u_status.flag_crossing[2]``'s first stage, launched at 1.089 ns and
captured at 1.519 ns. The pin slew stage, which reads that extraction,
left it as it was, so the run was stopped in its sign-off and its ECO
layout, and is not a release.

From ``3491bf9`` the pin slew stage repairs hold on that extraction
(``repair_timing -hold`` with a 0.03 ns margin) before its route. The
stages up to 5_5_repair were copied to the working checkout's build folder,
where make redid only the stages from the pin slew stage on, since their
inputs' content was the same (pin-slew-4, edge-pins-4)::

    5_6_pin_slew: resized, before routing, setup WNS 0.472 ns (ss), hold WNS 0.263 ns (ss) 0.054 ns (ff)
    5_6_pin_slew: 2 cells resized, 11 hold cells added, 91 nets routed again, 0 router violations, 0 nets with antenna violations
    5_7_edge_pins: 0 pins moved, 0 nets routed again, 0 router violations, 0 nets with antenna violations

The base revision from a fresh clone, at ``141d750``
----------------------------------------------------

One ``make signoff SIGNOFF_FLAGS=--record ECO_SIGNOFF_FLAGS=--record`` in
a fresh clone of ``141d750``, ``build`` linked to an empty folder under
``/var/cache``, on this machine of 15 cores at the flow's pinned eight
threads, on 2026-12-24. It started at 05:30 and reached the final
database (edge-pins-2) at 08:03, 2 hours 33 minutes after synthesis
began. Every stage line repeated the base of the working checkout
(place-17, cts-28, route-18, repair-14, pin-slew-1, edge-pins-1), for
example::

    cts: after repair, setup WNS 0.327 ns TNS 0.000 ns (ss), hold WNS 0.370 ns (ss) 0.084 ns (ff)
    5_1_global_route: setup WNS 0.123 ns TNS 0.000 ns (ss), hold WNS 0.343 ns (ss) 0.067 ns (ff)
    5_4_repair: routed, setup WNS 0.445 ns (ss), hold WNS 0.259 ns (ss) 0.063 ns (ff)
    5_6_pin_slew: 4 cells resized, 18 nets routed again, 0 router violations, 0 nets with antenna violations
    5_7_edge_pins: 1 pins moved, 1 nets routed again, 0 router violations, 0 nets with antenna violations

and its ``6_final.odb`` is edge-pins-1's byte for byte (``cmp``), as are
its netlist, DEF and abstract, date lines aside. The base branch's
sign-off run (signoff-17) ended::

    SIGNOFF PASS kangaroo_tnr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

with the lock passing beside the locked limits, and left the
``kangaroo_tnr`` rows of ``runs/signoff.csv`` without a change, so
signoff-16's figures stand for it. The branch passed FOUR-STATE, the
bench's 20 runs, the clock report, SCAN PASS (805 to 819 and 365 flops),
the derate check, the placed-design check and the loop report (+5.562 ns
long, +5.829 ns short at ss).

This is not a release. Its ECO branch ran the layout stage of
``141d750``, which link-38 had already shown to leave 88 slew misses on
this base, and it was stopped in its route (link-41) to give the cores to
link-40 and signoff-e13 in the working checkout; the command therefore
ended ``signoff: failed: eco-signoff``. The ECO revision is signed off on
the same base database by signoff-e13 at ``576cc19``
(``runs/eco-layout.rst``). A release, both revisions from one command at
one commit, is still to run.

Release 1.2, at ``60ba11a``
---------------------------

One ``make signoff SIGNOFF_FLAGS=--record ECO_SIGNOFF_FLAGS=--record`` in
a fresh clone of ``60ba11a``, ``build`` linked to an empty folder under
``/var/cache``, on this machine of 15 cores at the flow's pinned eight
threads (six for the ECO layout), on 2026-12-23. It started at 00:01 and ended
``signoff: every step passed`` at 03:42 (3 hours 41 minutes). Synthesis to the end of detailed
routing took 75 minutes (detailed routing 49), the three repair passes 39
and the views 6. Two tries before it, at ``a2fc62e`` and ``abaa6b3``, were
stopped (the first because it kept the stale pending row, the second for
the session's time) and their folders emptied. The commit after
``abaa6b3``, ``60ba11a``, changes only how the Liberty views are written
(below); nothing that the stages or the sign-off runs read.

The base stages repeated release 1.1's lines (place-11, cts-22, route-14,
repair-12)::

    floorplan: utilization 45.95% (target 46% +/- 1)
    cts: after repair, setup WNS 0.243 ns TNS 0.000 ns (ss), hold WNS 0.356 ns (ss) 0.095 ns (ff)
    5_1_global_route: setup WNS 0.050 ns TNS 0.000 ns (ss), hold WNS 0.350 ns (ss) 0.054 ns (ff)
    route: 0 router violations
    5_3_repair: 61 cells changed, 154 nets changed, 2215 nets within 10.0 um of them
    5_4_repair: 6 cells changed, 12 nets changed, 63 nets within 0 um of them
    5_5_repair: 0 cells changed, 0 nets changed, 0 nets within 0 um of them

Its final DEF, netlist, abstract, Liberty views and SDC files are equal,
date lines aside, to those that ``make finish`` and ``make liberty sdc``
wrote from repair-11's rebuild at ``25dafa3`` with the view scripts of
``60ba11a``. The base branch's sign-off run (signoff-14) ended::

    SIGNOFF PASS kangaroo_tnr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and left the ``kangaroo_tnr`` rows of ``runs/signoff.csv`` without a
change, so signoff-13's figures stand for it. The branch passed
FOUR-STATE, the bench's 12 runs, the clock report, SCAN PASS through nine
chains of 730 to 744 and 365 flops, the derate check, the placed-design
check and the loop report (+6.191 ns long, +6.349 ns short at ss).

The ECO branch laid the revision out with the committed stage (link-36,
53 minutes). Its 142 ``eco:`` lines are link-35's, and its final DEF and
netlist are link-35's to the byte, so the walk of a flop's load logic as
one procedure (``a2fc62e``) found the same cells::

    eco: before routing, cells added 240, removed 0, resized 2, moved 2; antenna diodes added 0
    eco: after sizing, cells added 240, removed 0, resized 2, moved 2; antenna diodes added 110

Its sign-off run (signoff-e12, ``--record``) ended::

    SIGNOFF PASS kangaroo_tnr_eco: 30 passed; not applicable: rebuilt, levels, faults, record

and left the ECO rows of ``runs/signoff.csv`` without a change, so its
figures are signoff-e11's to the digit: setup at ss +0.123 ns, hold at ff
+0.074 ns, shift setup +4.35 ns and hold +0.074 ns, no slew or
capacitance miss (worst slew at ss 0.473 ns, a base SRAM address pin),
clock slew 141.1 ps at tt, IR drop 0.55%, DRC clean (its check took 42
minutes), LVS pass, no antenna net, the frozen check passing with only the
two new flops excepted, and 46,918 cells at 48.72%.

On the same database the branch passed ``make eco-scan-check`` (chains of
730 to 745 and 366 flops), ``make eco-prove-link-off`` (32,183 pairs)
with its fault run failing as it must (9 of 32,183 pairs unproven), the
loop report (+4.766 ns long, +6.331 ns short at ss), ``make
eco-cell-functions`` (240 added, 2 resized, 2 moved, 0 removed, all in
the rows), ``make eco-frozen-report`` (no net changed on met5 or via4)
with both fault runs failing (a ground via taken out, a met5 patch on
the power net), and ``make eco-bench``'s 13 runs at latency 16 for every pair.

``make image-cells``, ``make image`` and ``make pin-order`` in the same
clone, on the run's base database, wrote ``runs/layout_cells.png``,
``runs/layout_routed.png`` and ``doc/pin_order.txt`` equal to the
committed files. ``make eco-prove-loop`` is not part of the run; run in
the same clone after it, it passed in 52 s and ``make
eco-prove-loop-fault`` failed as it must.

The commit ``60ba11a`` writes each Liberty view without the constraints'
driving cell, which ``write_timing_model`` had counted into every clock
arc (``doc/integration.rst``, section Views); the SDC files keep it. The
base's views therefore differ from release 1.1's in their arc values and
in nothing else; no sign-off run reads them.

Release 1.1, at ``06f83bc``
---------------------------

One ``make signoff SIGNOFF_FLAGS=--record ECO_SIGNOFF_FLAGS=--record`` in
a fresh clone of ``06f83bc``, ``build`` linked to an empty folder under
``/var/cache``, on a new machine of the same kind (15 cores). It started
at 09:33 and ended ``signoff: every step passed`` at 11:07. Synthesis to
the end of detailed routing took 29 minutes and the three repair passes
16. The base stages repeated release 1.0's lines::

    floorplan: utilization 45.95% (target 46% +/- 1)
    cts: after repair, setup WNS 0.243 ns TNS 0.000 ns (ss), hold WNS 0.356 ns (ss) 0.095 ns (ff)
    5_1_global_route: setup WNS 0.050 ns TNS 0.000 ns (ss), hold WNS 0.350 ns (ss) 0.054 ns (ff)
    route: 0 router violations
    5_3_repair: 61 cells changed, 154 nets changed, 2215 nets within 10.0 um of them
    5_4_repair: 6 cells changed, 12 nets changed, 63 nets within 0 um of them
    5_5_repair: 0 cells changed, 0 nets changed, 0 nets within 0 um of them

The two sign-off runs ended::

    SIGNOFF PASS kangaroo_tnr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN kangaroo_tnr_eco (not signed off): 29 passed; open: electrical; not applicable: rebuilt, levels, faults, record

Both ``--record`` runs left ``runs/signoff.csv`` without a change: the
base rows are signoff-13's and the ECO rows signoff-e8's. The ECO layout
stage repeated link-33 (cells added 239, resized 2, moved 2, 116 antenna
diodes; the sizing pass from -0.0594 ns to +0.1093 ns at ss, with
``eco_tap_59`` and ``eco_cell_13`` kept at their size, since the next did
not fit their place). The slew misses are the pending row's: 7 pins on
the nets of ``eco_tap_59`` (0.669 ns at ``eco_cell_165/A0``) and
``eco_cell_13`` (0.502 ns). The project's checks of both branches passed
(README, section Releases).

The release run, at ``0097ff1``
-------------------------------

Two changes came in before it. The ECO branch now runs its sign-off run
beside the scan check, the loop report and the two link-off proofs once
the views are written, and the bench after the sign-off run
(``e411845``). The ECO layout stage now ends in a sizing pass on the
laid-out database's own extraction (``0097ff1``, link-23 and signoff-e5 in
``runs/eco-layout.rst``). A run at ``e411845`` (place-8) was stopped in
global routing once the pass was committed, and its folder emptied.

The base stages repeated the earlier tries to the figure: synthesis 31,343
cells, floorplan 45.95%, placement +0.022 ns at ss (place-9), and then::

    cts: after repair, setup WNS 0.243 ns TNS 0.000 ns (ss), hold WNS 0.356 ns (ss) 0.095 ns (ff)
    5_1_global_route: setup WNS 0.050 ns TNS 0.000 ns (ss), hold WNS 0.350 ns (ss) 0.054 ns (ff)
    route: 0 router violations
    5_3_repair: 61 cells changed, 154 nets changed, 2215 nets within 10.0 um of them
    5_4_repair: 6 cells changed, 12 nets changed, 63 nets within 0 um of them

cts-21, route-13 and repair-10 are these stages. Synthesis to the views
took 2 hours 19 minutes (87 minutes to the end of detailed routing), more
than the first try's 67 minutes to routing, since signoff-e5 ran beside it
for its first hour.

The base branch's sign-off run (signoff-13) ended::

    SIGNOFF PASS kangaroo_tnr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and rewrote the ``kangaroo_tnr`` rows of ``runs/signoff.csv`` without a
change, so every base figure of signoff-12 stands for signoff-13: setup at
ss +0.341 ns, hold at ff +0.076 ns, no pin over slew or capacitance, clock
slew 138.0 ps at tt, IR drop 0.55%, DRC clean and LVS pass, 46,568 cells
at 48.69%. The branch then passed FOUR-STATE, the bench's 12 runs, the
clock report (``pix_clk`` mean insertion 4.057 ns at ss, SRAM clock pins
0.319 ns at ss and 0.089 ns at ff from their registers), SCAN PASS through
nine chains of 730 to 744 and 365 flops, the derate check, the placed-design
check and the loop report (+6.191 ns long, +6.349 ns short at ss).

The ECO branch laid the revision out on repair-10's database with the
stage of ``0097ff1`` (link-24, six threads). Every line of the layout
stage's log repeated link-22's but the last, which now names the database
that it hands to the sizing pass, and every line of the sizing pass
repeated link-23's::

    eco: 40 of 61 base nets buffered for the slew of their new loads
    eco: after routing, 240 cells added, moved or resized, against a limit of 250
    eco_resize: laid out, setup WNS 0.0010 ns (ss), hold WNS 0.0671 ns (ff), 138 slew misses
    eco_resize: 22 new cells sized up
    eco_resize: 10 of 27 base drivers sized up
    eco_resize: 294 nets routed again, 0 router violations, 0 nets with antenna violations
    eco: after sizing, cells added 236, removed 0, resized 12, moved 2; antenna diodes added 112

The layout took 57 minutes, its extraction 2 and the sizing pass 17. Its
sign-off run (signoff-e6, ``--record``) ended::

    SIGNOFF OPEN kangaroo_tnr_eco (not signed off): 28 passed; open: frozen, electrical; not applicable: rebuilt, levels, faults, record

==========================  ===============  ===============
check                       signoff-e4       signoff-e6
==========================  ===============  ===============
base database               repair-9         repair-10
ECO layout                  link-22          link-24
cells changed (of 250)      240              250
setup at ss                 +0.0004 ns       +0.022 ns
hold at ff                  +0.066 ns        +0.065 ns
shift setup                 +4.379 ns        +4.374 ns
clock slew at tt            138.8 ps         138.8 ps
slew pins at ss             138 on 29 nets   83 on 17 nets
worst slew at ss            0.776 ns         0.776 ns
capacitance misses          none             none
antenna nets                none             none
met5 and via4 changes       2                2
DRC, LVS                    clean, pass      clean, pass
IR drop                     0.55%            0.55%
==========================  ===============  ===============

Its figures are signoff-e5's, and it rewrote the ``kangaroo_tnr_eco``
rows of ``runs/signoff.csv``. Its DRC took 48 minutes and the base's 50.
The open rows of ``signoff/pending`` now cite it. Beside it,
``make eco-scan-check`` passed (chains of 745 and 366), the loop report
gave +4.986 ns long and +6.281 ns short at ss, ``make
eco-prove-link-off`` passed (32,183 pairs) and its fault run failed as it
must (9 pairs unproven), and after it ``make eco-bench`` passed its 13
runs. ``make signoff`` ended ``signoff: every step passed`` at 22:10,
4 hours 33 minutes after it started. ``make pin-order``, ``make
image-cells`` and ``make image`` on the release database left
``doc/pin_order.txt`` and both pictures unchanged.

Earlier tries
-------------

First try, at ``38beebb``
~~~~~~~~~~~~~~~~~~~~~~~~~

The stages up to detailed routing repeated route-11's runs exactly
(place-7, cts-20, route-12): synthesis 31,343 cells, floorplan 45.95%,
placement +0.022 ns at ss, and then::

    cts: after repair, setup WNS 0.243 ns TNS 0.000 ns (ss), hold WNS 0.356 ns (ss) 0.095 ns (ff)
    5_1_global_route: setup WNS 0.050 ns TNS 0.000 ns (ss), hold WNS 0.350 ns (ss) 0.054 ns (ff)
    route: 0 router violations

Synthesis to the end of detailed routing took 67 minutes, 45 of them in
detailed routing and its antenna rounds.

The post-route repair had a second pass here (repair-8), on the first
pass's own extraction, since the one net that repair-7 left over slew was
a net of its own whose new wire it had sized on wire-load estimates. The
first pass repeated repair-7 to the cell (61 cells changed, 2,240 nets
routed again). The second pass read the same five pins that sign-off
had read on repair-7, and its own repair left none before routing::

    5_4_repair: routed, 5 slew and 0 capacitance misses
    5_4_repair: 2 SRAM read outputs buffered
    5_4_repair: repaired, before routing, 0 slew and 0 capacitance misses
    5_4_repair: 6 cells changed, 12 nets changed, 367 nets within 10.0 um of them
    5_4_repair: 369 nets routed again, 0 router violations, 0 nets with antenna violations

Repair resized three cells and put one buffer in; the two SRAM read
outputs had grown over 75% of their limit (22.0 and 21.4 fF) when the first
pass routed around them.

Its sign-off run (signoff-10) ended ``SIGNOFF OPEN kangaroo_tnr (not signed
off): 28 passed; open: electrical``: net33269 was mended, but 13 pins on
three other nets were over 0.5 ns at ss, worst ``_36267_/B2`` at 0.949 ns.
All three are ``u_filter_short`` and ``u_filter_long`` knot_shadow nets
driven by placement buffers, which the second pass had not changed but had
taken up as neighbours and routed again. The flow's own decoder of the
routed wires (a scratch script, not committed) gave the worst of them,
``net28213`` behind a buf_2, these lengths:

==============  =====================================  ====
database        wire (um)                              vias
==============  =====================================  ====
route-12        met1 39, met2 29, met3 111              20
first pass      met1 22, met2 24, met3 138              22
second pass     met1 77, met2 242, met3 165, met4 79    37
==============  =====================================  ====

The neighbourhood that the ECO stage routes again with a change, so that
the router has room beside kept wires, had sent an unchanged net on a
detour three times its length. Setup (+0.340 ns at ss), hold
(+0.076 ns at ff), DRC and LVS passed on that database. link-21, the ECO
layout on it, finished its route (240 cells changed, 3,670 nets routed
again) and was stopped in its views with the rest of the run.

Second try, at ``cd34176`` and ``5dca33d``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The passes after the first now route only the changed nets again (a reach
of 0 um, ``REPAIR_REACH``), and the router's clean-up rounds still take up
whatever lies around a violation. A third pass follows, to catch what the
second pass's own new nets might bring. ``make signoff`` ran again in the
same clone and build folder: make redid the stages from the post-route
repair on, whose script had changed, and kept synthesis to detailed
routing, whose inputs' content had not (repair-9)::

    5_3_repair: 61 cells changed, 154 nets changed, 2215 nets within 10.0 um of them
    5_3_repair: 2240 nets routed again, 0 router violations, 0 nets with antenna violations
    5_4_repair: routed, 5 slew and 0 capacitance misses
    5_4_repair: 6 cells changed, 12 nets changed, 63 nets within 0 um of them
    5_4_repair: 65 nets routed again, 0 router violations, 0 nets with antenna violations
    5_5_repair: routed, 0 slew and 0 capacitance misses
    5_5_repair: 0 cells changed, 0 nets changed, 0 nets within 0 um of them

The three passes took 19, 14 and 3 minutes. The base branch's sign-off run
(signoff-11) was stopped by hand once its electrical check had read no pin
over slew and failed only on the base's slew row of ``signoff/pending``,
which had nothing left to cover (``nothing fails under the pending row
... remove the row``). The branch went on through the project's checks on
the same database. The row was taken out at ``5dca33d``, and ``signoff run
signoff/kangaroo_tnr.toml --record`` ran on the same database (signoff-12),
while the ECO branch laid out the revision.

signoff-12 ended::

    SIGNOFF PASS kangaroo_tnr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

==============================  ====================  ====================
sign-off                        repair-7 (signoff-9)  repair-9 (signoff-12)
==============================  ====================  ====================
slew pins over 0.5 ns at ss     5 on one net          none
capacitance misses              none                  none
setup at ss                     +0.341 ns             +0.341 ns
hold at ff                      +0.076 ns             +0.076 ns
shift, setup and hold           +4.414, +0.076 ns     +4.415, +0.076 ns
clock slew at tt                138.2 ps              138.0 ps
pix_clk port registers          0.271 ns              0.271 ns
IR drop                         0.55% (9.8 mV)        0.55% (9.8 mV)
DRC, LVS, antennas              clean, pass, none     clean, pass, none
cells, utilization              46,565, 48.68%        46,568, 48.69%
==============================  ====================  ====================

Its DRC took 50 minutes and LVS 29. The ``kangaroo_tnr`` rows of
``runs/signoff.csv`` are this run's. In the same build folder the base
branch of ``make signoff`` had passed the project's checks: FOUR-STATE
PASS, the bench's 12 runs, the clock report (SRAM clock pins 0.319 ns at ss
and 0.089 ns at ff from their registers, ``pix_clk`` port registers 0.193 ns
from the mean at ss), SCAN PASS through nine chains of 730 to 744 and 365
flops, the derate check, the placed-design check and the loop report
(long filter's motion loop +6.191 ns, short filter's +6.349 ns at ss).
``make pin-order`` wrote ``doc/pin_order.txt`` again without a change, and
``make image-cells image`` renewed the layout pictures from this database.

The ECO branch of the second try: link-22 and signoff-e4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO branch of the second ``make signoff`` laid the revision out on
repair-9's database (link-22, six threads), with the stage of ``e1cef07``
unchanged. It made the same choices as link-20 had on repair-7's database::

    eco: 168 cells and 2 flops added, 1 register pins rewired
    eco: 40 of 61 base nets buffered for the slew of their new loads
    eco: after repair, changed endpoints setup slack 0.312 ns, hold slack 0.274 ns
    eco: 3674 nets to route again
    eco: met5 held by 713 obstructions over its free space
    eco: 0 router violations, 0 nets with antenna violations
    eco: after routing, cells added 236, removed 0, resized 2, moved 2; antenna diodes added 112

Its sign-off run (signoff-e4, ``--record``, which waited for signoff-12 on
the lock) ended::

    SIGNOFF OPEN kangaroo_tnr_eco (not signed off): 28 passed; open: frozen, electrical; not applicable: rebuilt, levels, faults, record

==========================  ===============  ===============
check                       signoff-e3       signoff-e4
==========================  ===============  ===============
base database               repair-7         repair-9
ECO layout                  link-20          link-22
cells changed (of 250)      240              240
setup at ss                 +0.031 ns        +0.0004 ns
hold at ff                  +0.062 ns        +0.066 ns
shift setup                 +4.315 ns        +4.379 ns
clock slew at tt            138.3 ps         138.8 ps
slew pins at ss             156              138 on 29 nets
worst slew at ss            0.887 ns         0.776 ns
capacitance misses          none             none
antenna nets                none             none
met5 and via4 changes       6                2
DRC, LVS                    clean, pass      clean, pass
IR drop                     0.55%            0.55%
==========================  ===============  ===============

The worst setup path is link-19's: ``u_config.cfg_knee[0]`` through its
slew buffer (``eco_tap_29``) and the knee comparison's chain of maj3 cells
into ``u_filter_long.u_motion_loop.motion1[2]``, 12.09 ns of data path
against a capture clock behind the long filter's pipe gate. It passes with
no margin.

The 138 slew pins lie on 29 nets, read off sign-off's report against
link-22's database by a scratch script (not committed): ten nets driven by
the revision's own cells (nine new gates, worst ``eco_net_94`` from an
o2111ai_4 to four link selects, and the new ``u_config.cfg_link`` flop),
and 19 base nets that new gates load. 18 of those are among the 21 nets
that the stage left unbuffered for want of room under the cell limit,
most of them ``u_filter_long`` history and difference delay stages
(sdfxtp_1) that the rebuild of the long pixel at the loop stage taps; the
last, ``net30488``, was under 0.45 ns on placement estimates. No base net
that the change does not load is over the limit, where signoff-e3 had such
nets among its 156. The two met5 changes are new M4M5 vias on ``net28311``
and ``net29751``, base nets that the router took up beside the change.

In the same branch ``make eco-bench`` passed its 13 runs (latency 16 for
every pair), ``make eco-scan-check`` passed (chains of 745 and 366 with
the new flops), ``make eco-prove-link-off`` proved the routed netlist with
the link held off equal to repair-9's final netlist (PASS, 32,183 pairs),
its fault run failed as it must with the link held on (9 pairs unproven),
and ``make eco-loop-report`` gave the long filter's motion loop +4.988 ns
and the short filter's +6.281 ns at ss. ``make signoff`` as a whole ended
``signoff: failed: signoff-run``, for the base sign-off run (signoff-11)
that was stopped by hand; every other step of both branches passed.
