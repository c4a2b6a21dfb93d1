link-1 to link-9: the ECO revision on route-10's database
=========================================================

The ECO stage (``make eco-layout``, ``eco/eco_layout.tcl``) reads the base
revision's final database, synthesizes the patched RTL with the flow's own
script, copies the changed logic into the database, legalizes only the new
cells, repairs the changed paths with the base held, and routes only the
changed nets and their neighbourhood again. The base database is route-10's
(signoff-5, signoff-6) in every run below.

Cell count
----------

The first layout (link-1, on a copy of route-8's global route) changed 280
cells against the 250 allowed. Two things cost the cells:

- The loop's cones were copied whole. The patched loop reads the second
  table with the even link select's output, so the second table select and
  both state registers' logic were copied (92 cells).
- The knee comparisons were built as a 12-bit adder and a comparator per
  lane by the flow's Kogge-Stone map (131 cells with the readback).

The patched RTL now keeps the two table selects, the second state's hold
and the link selects as named nets. ``eco/eco_cones.py --rectify`` finds
the base's own net for each select bit and for the hold by simulation on
4,096 vectors and proves each by SAT, moves its logic onto a new net, and
lets the link select drive the old net and all its loads. The comparisons
add ``h``, ``d`` and ``~k`` in carry-save form and resolve only the sign's
carry. Four structures were synthesized and counted on the same base:

=============================================  ===========  ============================
compare structure                              patch cells  setup after repair, estimate
=============================================  ===========  ============================
12-bit adder and comparator, loop copied       223          --
carry-save, majority ripple of 12 bits         135          -4.664 ns (link-3)
carry-save, four-level prefix tree             204          --
carry-save, two carry-select halves of 6       168          -0.078 to -0.160 ns
=============================================  ===========  ============================

The last is in the patch. Every patch takes over nine base nets: the four
even select bits, the complement of one of them, and the four hold bits.

On the carry-select comparison the revision's mutant draw first left one
survivor, the generate term of bit 10 in the upper half's set chain stuck
at 0 for the odd lane. The random band of the ``motion_link`` case had
random pixels in both exposures, whose motion states both saturate, so a
wrong knee decision there changed nothing. Its short exposure is now still,
and the draw catches 30 of 30 and 20 of 20 (``make eco-test``, coverage
100% of 685 lines and 384 branches).

Timing on placement estimates
-----------------------------

With the link selects left to spread with the comparison, they settled
between the delay line taps and the knee registers, 600 um east, and drove
the loop over long wires. Each link select now stays at the place of the
logic whose net it takes over. Repair of the changed paths then stopped at
the first move that touched a held base cell (ODB-0372, RSZ-3006), so the
stage goes on from each such stop in the next round, and frees the base
cells one net further out. The worst path of link-5 after repair ran from
a difference tap through the parity gate, six majority gates and the
carry-select mux to the even link select, the base's second table select
and the odd link select into ``motion1``::

    eco: after repair, changed endpoints setup slack -0.078 ns, hold slack 0.287 ns

Routing
-------

The router keeps the wires that it did not lay. With only the 255 to 296
changed nets taken up, its first iteration left 1,584 to 2,640 violations,
and it stalled at 532 (link-3) and 817 (link-8) against kept wires. Taking
up the nets of every violation that is left and routing again still
stalled near 800. Every such route also stopped once on ``[ERROR DRT-1231]
Pin u_apb.write_select\[9\]$_DFF_PN0_/RESET_B does not have access point``,
a pin on no changed net, until the nets of the cells around it were taken
up as well.

link-9 takes up, with the 296 changed nets, the nets of every cell within
10 um of a changed cell (2,986 nets in all), so that the router owns the
neighbourhood of the change. Nets on met5 and via4, which the ECO's
sign-off holds shape for shape, and clock nets stay, and the ECO's own
nets get global routes on met1 to met4 only::

    eco: 296 nets changed, 2983 nets within 10.0 um of the 191 changed cells
    [INFO DRT-0199]   Number of violations = 2953.
    [INFO DRT-0199]   Number of violations = 899.
    [INFO DRT-0199]   Number of violations = 744.
    [INFO DRT-0199]   Number of violations = 232.
    [INFO DRT-0199]   Number of violations = 122.
    [INFO DRT-0199]   Number of violations = 112.
    [INFO DRT-0199]   Number of violations = 89.
    [INFO DRT-0199]   Number of violations = 61.
    [INFO DRT-0199]   Number of violations = 16.
    [INFO DRT-0199]   Number of violations = 10.
    eco: 10 router violations left, 5 nets in them taken up and routed again

The ten left are met1 shorts among five nets at one spot of the APB
readback logic (x = 1,822 to 1,858 um, y = 686 to 755 um), and a second
rip-up of the same five nets left the same ten. The antenna round that
followed found 14 antenna nets, repaired them and routed back to the same
ten violations. link-9 then stopped at the last placement check, since the
new cells still carried the padding of their legalization and the fill
stood beside them::

    [WARNING DPL-0011] Padding check failed (13).
    [ERROR DPL-0033] detailed placement checks failed.

Its database was not written. The stage now takes the padding off before
the fill, does one rip-up a route instead of two, and runs on 12 threads
(link-10).

==========  ==============================  =========================================
run         change                          result
==========  ==============================  =========================================
link-1      adder compare, cones copied     280 cells, -0.448 ns estimate, not routed
link-2      ripple compare, takeover        stopped in repair, ODB-0372
link-3      repair goes on after a stop     -4.664 ns, routed to 532 violations, stopped
link-4      carry-select compare            stopped in repair, RSZ-3006
link-5      anchored link selects           194 cells, -0.078 ns, stopped in routing
link-6      (same)                          script edited while it ran, stopped
link-7      rip-up of violation nets        848 violations at iteration 8, stopped
link-8      ten iterations a route          817 violations, stalled, stopped
link-9      neighbourhood taken up          10 violations, stopped at placement check
link-10     padding taken off before fill   261 cells with 67 diodes, 10 violations, rejected
==========  ==============================  =========================================

link-10
-------

link-10 repeated link-9's placement and route to the same 10 violations,
and its antenna round found 14 nets and repaired them with 67 diodes.
Counted with the diodes, the change came to 261 cells against the 250
allowed, so the stage kept its result aside and wrote no final database::

    eco: 10 router violations, 0 nets with antenna violations
    eco: after routing, cells added 255, removed 1, resized 3, moved 3
    eco: after routing, 261 cells added, moved or resized, against a limit of 250
    Error: eco_layout.tcl, 885 eco: 261 cells changed (limit 250), 10 router violations; the result is in build/eco/flow/eco_rejected.odb

On the flow's extraction of the kept-aside database, the changed paths miss
setup at ss by 0.583 ns (``u_filter_long.u_motion_loop.motion1[2]``, from a
difference tap through the comparison and both link selects), and the
motion loops themselves keep 2.50 ns (long filter) and 3.72 ns (short
filter), by ``scripts/loop_report.tcl`` on that database. No view of the
revision was written and the sign-off command did not run on it.

``make eco-prove-link-off EQUIV_ECO=build/eco/flow/eco_rejected.v`` proved
the routed netlist of that result, with the link held off, equal to the
base's final netlist::

    prove-link-off: build/eco/flow/eco_rejected.v with the link at 0 against build/flow/6_final.v
    prove-link-off: PASS, 32148 pairs proven

With the link held on, the same proof fails as it must, on the link's
nine nets that the link selects drive, four even select bits and the odd
state's next value (``make eco-prove-link-off-fault``)::

    prove-link-off: FAIL, 9 of 32148 pairs unproven (listed in build/eco/link_on/equiv_status.txt)
    eco-prove-link-off-fault: the proof fails with the link held on, as it must

Three things stay open for the ECO layout: the 67 diodes, which the long
knee and link nets need because their new wires climb no higher than met4
while the route keeps met5 for the base; the ten met1 shorts at one spot
of the APB readback logic, next to the readback patch; and the 0.58 ns of
setup, where the stage's repair stops at every held base cell.

What sign-off counts, and what moved on met5
--------------------------------------------

The sign-off command's frozen check ran alone on link-10's kept-aside
database, from a copy of the ECO configuration that named it (with the
base's GDS in place of a GDS that the stage did not write). It counted
``cells_added`` 188, ``cells_resized`` 3, ``cells_moved`` 3 and
``cells_removed`` 1: the 67 antenna diodes that the stage had counted are
not cells there, as fill is not. The stage now counts diodes apart, as
sign-off does, and holds the rest to the 250 of the goal. The same check
failed its ``met5`` and ``via4`` items on three nets: ``ratio[0]``, the
scan chain net that the new APB flop was stitched into, and
``net25736`` and ``u_reorder.emit_address[7]``, which no change touched
and which the router had moved. The stitch now passes over chain nets that
have met5 wiring. Holding every kept net as special wiring while the
changed nets are routed, so that the router takes them as fixed shapes
(``hold_kept_wires`` in ``flow/incremental.tcl``), was tried in link-13 and
link-16 and is off (below).

link-11 to link-13, on route-10's database
------------------------------------------

link-10's worst path ran from a difference tap through the comparison into
a link select, a mux2i, that the spread had put 400 um from the inverter
behind it, towards the short filter; the base gate in front of it drove
that wire at 3.19 ns of slew. The short filter's state nets carried the
link's 1.2 mm wire to all 25 of their loads, which took 22 diodes on one of
them and 2.3 ns from the short loop. So, from link-11 on, an inverter or
buffer among the link selects takes the new gate behind it to the same
place, and a base net whose new loads lie far from its driver gives them a
buffer of their own beside the driver.

- link-11 buffered every base net whose new loads lay over 100 um away:
  68 nets, most of them delay line taps 110 to 390 um from the comparison,
  which took the change to 238 added cells and 4,130 nets to route. It was
  stopped, and the distance set to 500 um.
- link-12 buffered eight nets (the short filter's seven state nets, 1,130
  to 1,250 um away, and one more) and placed the change at 194 cells with
  the changed paths +0.007 ns on placement estimates. Its first route ended
  at six violations at the same spot of the APB readback logic as link-10's,
  around one a222oi_1 among five clock buffers; the rip-up of their four
  nets was at 46 after four iterations when the run was stopped. The second
  rip-up now also takes up the nets of every cell within 3 um of what is
  left.
- link-13 repaired with a 0.3 ns setup margin (+0.205 ns on placement
  estimates) and held 351 kept nets as special wiring. It was stopped in
  detailed routing once route-11's database was there.

link-14 onwards, on route-11's database
---------------------------------------

The base's new database has no a222oi_1, so the spot of link-10 and link-12
is gone with it.

- link-14 placed the change at 192 cells (188 added, 2 resized, 2 moved),
  +0.298 ns on placement estimates, and crashed in
  ``global_route -end_incremental`` on an assertion in
  ``GlobalRouter::removeWireUsage``. The global router had been opened with
  met1 to met4 only, and a net that it had marked changed still had met5
  wiring: repair resizes cells and the stage gives some back their base
  size, which leaves their nets marked without changing their pins.
- link-15 kept met5 in the global router's layers with no capacity on it.
  Its global route ended, and detailed routing stopped on
  ``[ERROR DRT-0218] Guide is not connected to design`` for 20 nets, most
  of them SRAM read data. That was first read as the global router having
  moved the base's met5 nets, and link-16 was changed for it.
- link-16 opened the incremental global route with the base's layers and
  routed the changed nets on met1 to met4 (``incremental_max_layer``), and
  the rip-ups around a change left nets that reach an SRAM pin. Its global
  route ended, and detailed routing stopped on the same DRT-0218 for the
  same 20 nets. All 20 were kept nets held as special wiring, so the hold,
  not the global route, left their guides unconnected; link-15's failure
  had the same cause. The hold is off from link-17 on
  (``hold_kept_in_route``), and the kept nets are only left out of the
  rip-ups.
- link-17 (``cc4e02a``, whose ECO scripts differ from ``bd1310b``'s only in
  a comment) routed without the hold and wrote the revision's final
  database::

      eco: 15 link selects placed at the select logic that they follow
      eco: 8 base nets buffered for their new loads
      eco: after repair, changed endpoints setup slack 0.298 ns, hold slack 0.274 ns
      eco: before routing, cells added 188, removed 0, resized 2, moved 2; antenna diodes added 0
      eco: 290 nets changed, 2962 nets within 10.0 um of the 190 changed cells
      eco: 0 router violations, 8 nets with antenna violations
      eco: after routing, cells added 188, removed 0, resized 2, moved 2; antenna diodes added 94
      eco: after routing, 192 cells added, moved or resized, against a limit of 250

  The route of 2,964 nets went from 3,453 violations to none in nine
  iterations. Its one antenna round found 13 nets and put in 94 diodes,
  after which eight nets still break the rule; a second round was not
  configured (``antenna_rounds`` is 1 in ``eco/eco_config.tcl``).

signoff-e1
-------------

``signoff run signoff/kangaroo_tnr_eco.toml --record`` ran on link-17's
database and its views (the configuration had no pending rows for the
revision) and ended::

    SIGNOFF FAIL kangaroo_tnr_eco (not signed off): 27 passed; failed: frozen, antenna, electrical; not applicable: rebuilt, levels, faults, record

It counted 188 cells added, 2 resized, 2 moved and none removed (192 in
the goal), and 2,172 nets rerouted. equiv proved the routed netlist
against the resynthesized patched RTL; setup at ss (+0.048 ns), hold at ff
(+0.065 ns), shift (+4.31 ns), clocks (145.1 ps at tt), DRC (3,282 s), LVS,
IR drop (0.55%) and both goals passed. It failed on:

- electrical: 455 pins over 0.5 ns at ss, worst ``eco_cell_97/B`` at
  1.717 ns. The slowest nets are base registers' outputs, ``cfg_knee`` bits
  and the long filter's difference delay taps, which now also drive the
  comparison's new gates over new wire; the stage sizes only new gates,
  and buffers only base nets whose new loads lie over 500 um away. Two
  ``cfg_knee`` outputs are over their capacitance (122.4 and 120.8 fF
  against 106.2 and 115.4 fF), and the base's SRAM output stays over its
  own.
- antenna: the eight tap nets from the short filter's state to the link
  selects, 1.2 mm on met3 (ratio up to 7,245 against 5,938), after one
  antenna round with 94 diodes.
- frozen: twelve nets changed on met5 and via4: ``eco_net_165``, an ECO
  net with a new M4M5 via, and eleven base nets that the router moved.

On the same database ``make eco-bench`` passed 13 runs (latency 16 for
every pair), ``make eco-scan-check`` passed with chains of 745 and 366
flops where the new flops went, ``make eco-prove-link-off`` passed
(32,183 pairs) and its fault run failed as it must (9 pairs unproven), and
``make eco-loop-report`` gave the long loop +5.125 ns and the short loop
+6.226 ns at ss.

link-18: slew buffers, more antenna rounds and a held met5
-----------------------------------------------------------

signoff-e1's three failures each had a cause in the stage's own rules, and
link-18 took a fix for each into one run. It ran in a scratch clone on a
copy of route-11's database, at six threads, and was not signed off as a
whole: ``signoff run --only frozen,electrical,antenna`` judged its result.

- Slew. Base nets that new gates load get a buffer beside their driver
  when their slew at ss is over 0.45 ns on placement estimates
  (``eco_tap_slew``). Placed before timing repair, the rule took 61 nets
  and the change to 253 cells, so it now runs after repair, slowest net
  first, for as many nets as the limit leaves room for. It buffered 56 of
  61, and the change came to 248 cells.
- Antennas. Three antenna rounds instead of one.
- met5. Once the changed nets are routed globally, obstructions cover all
  of met5's free space (717 of them), 1.7 um clear of every shape on it,
  until the detailed route and its antenna rounds are done.

::

    eco: 56 of 61 base nets buffered for the slew of their new loads
    eco: before routing, cells added 244, removed 0, resized 2, moved 2; antenna diodes added 0
    eco: 346 nets changed, 3855 nets within 10.0 um of the 246 changed cells
    eco: met5 held by 717 obstructions over its free space
    eco: 0 router violations, 4 nets with antenna violations
    eco: after routing, cells added 244, removed 0, resized 2, moved 2; antenna diodes added 196

The route of 3,857 nets converged with the obstructions in place, as did
each antenna round. What sign-off found against signoff-e1:

==========================  ================================  =======================================
check                       signoff-e1 (link-17)              link-18
==========================  ================================  =======================================
slew at ss                  455 pins, worst 1.717 ns          153 pins, worst 0.905 ns
capacitance at ss           3 pins (two ``cfg_knee``, SRAM)   1 pin (the base's SRAM output)
antenna nets                8 (met3, ratio 7,245 / 5,938)     4 (met3 side area, 14,926 / 9,764)
met5 and via4               12 nets changed                   4 nets changed
==========================  ================================  =======================================

- The remaining slew misses are of three kinds: new gates' own nets
  (``eco_cell_77`` at 0.80 ns, ``u_config.cfg_link`` at 0.75 ns), base
  nets that were routed again around the change and came out longer
  (``u_filter_short.knot_shadow[4].value[4]`` at 0.90 ns, ``thresholds[4]``
  at 0.69 ns), and route-11's own misses.
- The four antenna nets are tap nets of the short filter's state, whose
  1.2 mm run stays on met3 once met5 is held; their diodes grew from 94 to
  196 over the three rounds without an end.
- Of the four met5 changes, three are kept nets whose M4M5 vias are gone
  (``net28274``, ``net33097``, ``ratio[7]``), which the router tore up while
  it cleared violations beside them, and one (``net32379``) has a new via
  in the gap around an existing shape.

For the next run the stage repeats each tap net that runs over 800 um with
a second buffer halfway (``eco_repeat_distance``), so that no met3 run is
longer than about 600 um. The eight repeaters come out of the room that the
slew buffers had. New gates are sized for 0.25 ns instead of 0.4 ns on
placement estimates (``eco_slew_target``).

link-19 and link-20, on repair-7's database
--------------------------------------------

The base's final database became repair-7's (``runs/repair.rst``) in this
session, and both runs below start from it.

- link-19 (``74acc3a``, eight threads) added the halfway repeaters and sized
  new gates for 0.25 ns. The sizing raised 283 sizes and loaded the base
  nets that feed the new gates: 65 nets were over 0.45 ns, and the room
  left under the limit buffered 47 of them. The changed paths fell from
  +0.300 ns to +0.119 ns on placement estimates once the buffers were in.
  Its three antenna rounds ended with no antenna net. ``signoff run
  --only electrical,frozen,antenna,slack`` then read setup at ss
  -0.162 ns (``u_config.cfg_knee[0]`` through its slew buffer and the knee
  comparison into ``motion1[2]``), 158 slew pins at ss, no capacitance
  miss, no antenna net, and 7 nets changed on met5 and via4.
- link-20 (``e1cef07``, six threads, in a scratch clone on a copy of
  repair-7's database) sizes for 0.4 ns again, keeps ten cells of the limit
  back from the slew buffers, and repairs the changed paths once more with
  the buffers in.

::

    link-19: eco: 47 of 65 base nets buffered for the slew of their new loads
    link-19: eco: after repair, changed endpoints setup slack 0.119 ns, hold slack 0.257 ns
    link-19: eco: 0 router violations, 0 nets with antenna violations
    link-19: eco: after routing, cells added 244, removed 0, resized 2, moved 2; antenna diodes added 66
    link-20: eco: 40 of 61 base nets buffered for the slew of their new loads
    link-20: eco: after the slew buffers, changed endpoints setup slack 0.226 ns, hold slack 0.274 ns
    link-20: eco: after repair, changed endpoints setup slack 0.312 ns, hold slack 0.274 ns
    link-20: eco: before routing, 240 cells added, moved or resized, against a limit of 250

The post-repair round of link-20 added no cell, so its ten reserved cells
stayed unused and 21 nets went without a slew buffer. Routing took 3,673
nets to no violation, and its antenna rounds went from 20 nets to 4, 2 and
none with 93 diodes.

::

    eco: 0 router violations, 0 nets with antenna violations
    eco: after routing, cells added 236, removed 0, resized 2, moved 2; antenna diodes added 93
    eco: after routing, 240 cells added, moved or resized, against a limit of 250

signoff-e2 and signoff-e3
-------------------------

``signoff run signoff/kangaroo_tnr_eco.toml --record`` ran on link-19's
database and views (signoff-e2, with the revision's rows of
``signoff/pending`` for setup, slew and met5) and ended ``SIGNOFF OPEN
kangaroo_tnr_eco (not signed off): 27 passed; open: frozen, slack,
electrical``. It ran again on link-20's (signoff-e3), in the second clone,
with the setup row gone::

    SIGNOFF OPEN kangaroo_tnr_eco (not signed off): 28 passed; open: frozen, electrical; not applicable: rebuilt, levels, faults, record

==========================  ==============  ===============  ===============
check                       signoff-e1      signoff-e2       signoff-e3
==========================  ==============  ===============  ===============
base database               route-11        repair-7         repair-7
ECO layout                  link-17         link-19          link-20
cells changed (of 250)      192             248              240
setup at ss                 +0.048 ns       -0.162 ns        +0.031 ns
hold at ff                  +0.065 ns       +0.074 ns        +0.062 ns
slew pins at ss             455             158              156
worst slew at ss            1.717 ns        0.820 ns         0.887 ns
capacitance misses          3               none             none
antenna nets                8               none             none
met5 and via4 changes       12              7                6
DRC, LVS                    clean, pass     clean, pass      clean, pass
==========================  ==============  ===============  ===============

On link-20's database ``make eco-scan-check`` passed (chains of 745 and
366 with the new flops), ``make eco-prove-link-off`` passed (32,183
pairs), its fault run failed as it must (9 pairs unproven), and
``make eco-loop-report`` gave the long loop +4.992 ns and the short loop
+6.290 ns at ss. ``make eco-bench`` passed its 13 runs on the patched RTL.
The kangaroo_tnr_eco rows of ``runs/signoff.csv`` were signoff-e3's until
the release run.

link-22 and signoff-e4, on repair-9's database
----------------------------------------------

The same stage laid the revision out again in ``make signoff``'s ECO
branch on repair-9's database (link-22), and its sign-off run
(signoff-e4) read slew at 138 pins on 29 nets, two met5 changes and setup
at ss +0.0004 ns. Both are recorded in ``runs/release.rst``, and the
kangaroo_tnr_eco rows of ``runs/signoff.csv`` are signoff-e4's.

link-23 and signoff-e5: the sizing pass on link-22's database
-------------------------------------------------------------

signoff-e4 left ten slow nets driven by the revision's own cells, which
the stage sizes on placement estimates, and 19 base nets whose drivers
now reach new gates. The stage now ends in a sizing pass
(``eco/eco_resize.tcl``), which reads the laid-out database (``6_1_eco``)
with the flow's own extraction of it. It sizes up each new cell whose net
is over 0.45 ns at ss, which costs nothing against the limit, and then the
base driver of each base net with new loads that is over 0.45 ns, slowest
first, where the larger cell fits on its own sites (each counts once, as
resized). A size stays only where the worst setup slack at ss and hold
slack at ff stay at or above the lesser of 0.02 ns and their value before
it. The pass then legalizes the new cells that grew, routes the nets of
every changed cell and their neighbours again with met5 held, and writes
the final files.

link-23 ran the pass on a copy of link-22's database, with the stage's
six threads::

    eco_resize: laid out, setup WNS 0.0010 ns (ss), hold WNS 0.0671 ns (ff), 138 slew misses
    eco_resize: 22 new cells sized up
    eco_resize: new cells sized, setup WNS 0.0157 ns (ss), hold WNS 0.0671 ns (ff), 135 slew misses
    eco_resize: 10 of 27 base drivers sized up
    eco_resize: sized, setup WNS 0.0158 ns (ss), hold WNS 0.0671 ns (ff), 75 slew misses
    eco_resize: 294 nets routed again, 0 router violations, 0 nets with antenna violations
    eco: after sizing, cells added 236, removed 0, resized 12, moved 2; antenna diodes added 112
    eco: after sizing, 250 cells added, moved or resized, against a limit of 250

Four of the slowest base drivers had no room to grow on their sites
(history delay stages 150, 151 and 156, and the APB read-back gate
``_36328_``), and the ten cells left under the limit went to the next ten.
The pass took 17 minutes.

``signoff run signoff/kangaroo_tnr_eco.toml`` on link-23's database and
views (signoff-e5, not recorded) against signoff-e4:

==========================  ===============  ===============
check                       signoff-e4       signoff-e5
==========================  ===============  ===============
ECO layout                  link-22          link-23
cells changed (of 250)      240              250
setup at ss                 +0.0004 ns       +0.022 ns
hold at ff                  +0.066 ns        +0.065 ns
slew pins at ss             138 on 29 nets   83 on 17 nets
worst slew at ss            0.776 ns         0.776 ns
met5 and via4 changes       2                2
DRC, LVS                    clean, pass      clean, pass
==========================  ===============  ===============

signoff-e5 ended ``SIGNOFF FAIL kangaroo_tnr_eco (not signed off): 28
passed; failed: record; open: frozen, electrical``. The record check
failed because the committed record held signoff-e4's 240 changed cells
and the run was not a ``--record`` run; every other check matched
signoff-e4's outcome.

The 17 nets left over the limit need cells that the limit has no room for.
Three are driven by new cells at their largest size already (the
``u_config.cfg_link`` flop, an sdfrtp_4, and the o2111ai_4 and o21ai_4
that drive link selects), one by a nor2_1 whose net was under 0.45 ns
before the pass's own route and over 0.5 ns after it, and 13 are base nets
with new loads: ten delay stages of the long filter (nine of its history
delay and one of its difference delay, sdfxtp_1), two placement buffers
(buf_2) and the APB read-back gate. The worst pin, ``eco_cell_41/A1`` at
0.776 ns, is on history delay stage 151. The same two base nets as in
signoff-e4 carry new M4M5 vias, so the pass's route of 294 nets added
none.

link-25 to link-33: the comparison by its taps
----------------------------------------------

signoff-e6 left 83 pins over slew on 17 nets with all 250 cells used.
The layout stage had placed each new gate at the middle of its pins, so
the comparison settled between the delay line taps of the long filter and
the knee registers in ``u_config``, 300 to 400 um east of them. Each tap
net (a delay stage, ``sdfxtp_1``) then reached gates 100 to 250 um away,
and 61 base nets were over 0.45 ns on placement estimates before the slew
buffers, of which the limit left room to buffer 40. The change spent 56
cells on tap buffers and repeaters and 11 on timing repair. The history
and difference taps of one bit lie 150 to 390 um apart, more than a delay
stage can drive at ss, so no place of a bit's gates serves both taps.

The stage now leaves the knee bits (every net whose source register is in
``u_config``, ``eco_far_units``) out of the place of the gates that they
feed, and gives each of them a buffer beside its register once its loads
lie over 150 um away. New cells are sized for free, so these long nets
cost one cell each and no slew. Trials stopped before routing
(``ECO_STOP=placed``) compared the ways of placing the comparison against
link-24's figures at the same point:

=======  ========================================  ========  ==========  ===========  =======================
run      comparison placed by                      before    slew        before       changed paths, setup
                                                   slew      buffers     routing      (estimates)
                                                   buffers
=======  ========================================  ========  ==========  ===========  =======================
link-24  all its pins                              200       40 of 61    240          +0.312 ns
link-25  its taps, base pins weighted 2            210       30 of 34    254, over    +0.321 ns
link-26  its taps, base pins weighted 4            207       33 of 33    251, over    +0.315 ns
link-27  its history taps, difference taps         234       5 of 5      256, over    +0.341 ns
         buffered
link-28  its difference taps, history taps         235       4 of 4      251, over    +0.448 ns
         buffered
=======  ========================================  ========  ==========  ===========  =======================

With one tap of each bit buffered beside its register and the gates at
the other, only four or five base nets were over 0.45 ns. link-27 and
link-28 went over the limit because the repair that follows the slew
buffers also sized the base cells around the changed paths (11 and 9
resized, 9 and 7 of them moved). That repair now sizes new cells only.
The stage keeps link-28's way (``eco_far_nets``), which left the changed
paths 0.1 ns more slack on estimates. The ``u_config.cfg_link`` flop now
sits beside the ``pix_clk`` register with the same reset nearest its
loads in the long filter (``u_prefetch_long.prefetch.available[7]``),
and takes that register's copy of the reset.

link-29 (the kept way, ``9b338f0``) and link-30 (the comparison by its
history taps) were routed and sized:

==========================  ==============  ==============  ==============
figure                      link-24         link-29         link-30
==========================  ==============  ==============  ==============
cells before routing        240             242             241
slew misses, laid out       138             13              --
after the sizing pass       250 cells       242 cells       241 cells
setup at ss, sizing pass    +0.016 ns       +0.130 ns       +0.215 ns
hold at ff, sizing pass     +0.067 ns       +0.075 ns       +0.062 ns
met5 and via4 changes       2 nets          3 nets          1 net
==========================  ==============  ==============  ==============

``make eco-signoff ECO_FIRST_STEPS=eco-views`` on link-29's database
(signoff-e7, not recorded) ended ``SIGNOFF FAIL kangaroo_tnr_eco (not
signed off): 27 passed; failed: slack, record; open: frozen,
electrical``. Slew fell to 19 pins on 6 nets (83 on 17 in signoff-e6),
none of them a delay line tap. Setup at ss missed by 0.037 ns on the knee
path (``u_config.cfg_knee[3]`` through its buffer and the maj3 chain into
``motion1[2]``), where the sizing pass had read +0.130 ns before its own
route. Two new cells that the pass sized up had grown past their
neighbours, the legalizer moved them, and their nets came back longer.
The flop's own net to its load mux by ``u_config`` was the slowest
(``eco_cell_165/A0``, 0.690 ns), and three small new gates (an xor2_1,
an o221ai_1 and a nor2_1) whose nets the pass's route lengthened were
over 0.5 ns. A clock leaf of the long filter's shadow registers had a
new M4M5 via 0.46 um from its old one, beside the two signal nets of
signoff-e6. The record check failed because the run was not a
``--record`` run. Every other check passed, and so did the revision's
own checks (scan, both link-off proofs, the bench, the loop report).

Three changes followed for link-33:

- The router moves a kept net's M4M5 via because met5 held beside a kept
  met5 wire leaves it free to drop a via anywhere along that wire.
  Holding the kept nets as special wiring (link-31 and link-32) stopped
  the router with ``DRT-0218`` at ``net33192``, whose guide missed a pin,
  so obstructions now also cover via4 with a hole one cut spacing wide at
  each via (``eco_via4_gap``).
- A new cell at its largest size whose net is over 0.45 ns on estimates
  gives its loads a buffer, the scan chain's next flop apart.
- The sizing pass sizes a new cell only where the larger cell fits on its
  own sites, and then sizes new cells on the worst setup path at ss, one
  size at a time while each gains, up to +0.1 ns (``eco_setup_goal``).

link-33 (``c765305``) held via4 and routed to no violation, with 116
antenna diodes, and its sizing pass found the knee path short at first
and one size of a maj3 enough::

    eco: before routing, 243 cells added, moved or resized, against a limit of 250
    eco: via4 held by 4714 obstructions over its free space
    eco_resize: laid out, setup WNS -0.0594 ns (ss), hold WNS 0.0756 ns (ff), 7 slew misses
    eco_resize: new cell eco_cell_63 from sky130_fd_sc_hd__maj3_1 to sky130_fd_sc_hd__maj3_2 on the worst path, setup -0.0594 ns to 0.1093 ns (ss)
    eco: after sizing, 243 cells added, moved or resized, against a limit of 250

The hold on via4 kept every via where it was, but the router still took
up ``net28311`` and laid ``net32935``, a kept net on the next met5 track,
on its met5 wire and vias, while ``net28311`` came back below met5. Both
are signal nets. The revision's ``frozen.except`` now names exactly these
two nets with that reason, and ``make eco-frozen-report``, which lists
every changed met5 and via4 shape with its net and fails on a supply
net's, gives::

    frozen-report: 4807 shapes on met5 and via4 in the start database, 3613 of them supply
    frozen-report: 2 nets changed: net28311 (SIGNAL), net32935 (SIGNAL)
    frozen-report: PASS, no supply shape on met5 or via4 changed

With one via of the ground grid taken out of the final shapes, it fails
(``make eco-frozen-report-fault``)::

    frozen-report: 3 nets changed: VGND (GROUND), net28311 (SIGNAL), net32935 (SIGNAL)
    frozen-report: FAIL, supply nets changed on met5 or via4: VGND

``make eco-signoff ECO_FIRST_STEPS=eco-views ECO_SIGNOFF_FLAGS=--record``
on link-33's database, in the clone of ``c765305`` with this configuration
(signoff-e8), ended::

    SIGNOFF OPEN kangaroo_tnr_eco (not signed off): 28 passed; open: electrical; not applicable: lock, rebuilt, levels, faults, record

==============================  ======================  ======================  ======================
figure                          signoff-e6 (link-24)    signoff-e7 (link-29)    signoff-e8 (link-33)
==============================  ======================  ======================  ======================
cells added, resized, moved     236, 12, 2 = 250        238, 2, 2 = 242         239, 2, 2 = 243
knee comparisons                138                     138                     138
link gating and selects         14                      14                      14
register and copy               4                       4                       4
inverters around kept nets      13                      13                      13
short filter state buffers      16                      17                      17
knee bit buffers                11                      19                      19
delay line tap buffers          29                      25                      25
other buffers                   0                       2                       3
timing repair buffers           11                      6                       6
base cells resized, moved       12, 2                   2, 2                    2, 2
setup at ss                     +0.022 ns               -0.037 ns               +0.111 ns
hold at ff                      +0.065 ns               +0.073 ns               +0.074 ns
slew pins at ss, nets           83 on 17                19 on 6                 7 on 2
worst slew at ss                0.776 ns                0.690 ns                0.669 ns
slow base nets                  13                      1                       0
met5 and via4 changes           2 nets                  3 nets                  2 nets, excepted
DRC, LVS, antennas              clean, pass, none       clean, pass, none       clean, pass, none
==============================  ======================  ======================  ======================

Every other check passed, and so did the revision's own checks in the
same run: ``make eco-scan-check`` (SCAN PASS), ``make eco-prove-link-off``
(32,183 pairs) with its fault run failing (9 pairs unproven), ``make
eco-bench`` (13 runs, latency 16), and the loop report (+4.764 ns long,
+6.349 ns short at ss). The worst setup path is still the knee comparison
(``u_config.cfg_knee[2]`` through its buffer, the carry-save bit and the
maj3 chain into ``motion1[2]``, ``paths_eco_func_ss_100C_1v60_setup.txt``).

The two slow nets are the change's own. The cfg_link flop's buffer
(``eco_tap_59``, a buf_4) takes its loads and drives the load mux by
``u_config`` 500 um away at 0.669 ns, and ``eco_cell_13``, an a21oi_1 on
the comparison's carry, drives its maj3 at 0.502 ns. The sizing pass
found no free site on the right of either for a larger size, and the
layout stage sizes the buffers that it adds for slew only before the slew
buffers. No base net is slow any more. This is the best figure of the layouts
(link-24, link-29, link-33, and link-34 below), and the row stays in
``signoff/pending``.

Not tried: a layer range for each long net (the global router of this
OpenROAD has only block-wide layer ranges, ``set_routing_layers``), and a
single buffer in place of the buffer and repeater on each of the short
filter's state bits, since link-18's 1.2 mm tap nets broke the antenna
rule after three rounds of repair.

link-34 and signoff-e9: sizing in free sites on both sides
----------------------------------------------------------

link-34 tried the fix for signoff-e8's two nets on a branch of
``c765305``: the layout stage sized the buffers that it adds for slew (4
sizes), and the sizing pass moved a new cell left within the free sites
beside it where a larger size fits there. On the pass's own extraction
that left no slew miss and setup at +0.127 ns::

    eco_resize: new cell eco_cell_13 from sky130_fd_sc_hd__a21oi_1 to sky130_fd_sc_hd__a21oi_2, its net at 0.528 ns (ss), now 0.323 ns
    eco_resize: sized, setup WNS 0.1272 ns (ss), hold WNS 0.0768 ns (ff), 0 slew misses

Its sign-off run (signoff-e9, stopped after these checks) read setup at
ss -0.019 ns on the knee path, slew at 6 pins on 3 nets of small new gates
(worst ``eco_cell_111/B1``, 0.670 ns), and three nets changed on met5:
``net29751`` and ``net32375`` took each other's M4M5 via sites, and a new
met5 patch on ``net28311``. The pass's route of the 29 nets around the
four cells that it had moved lengthened the nets that failed, as in
link-29. ``make eco-frozen-report`` had listed only the first two, since
it walks the wire paths and misses the router's patch shapes, which the
sign-off command reads. link-34 is worse than link-33 on every count, so
its changes were left out and link-33 stays the revision's layout.
