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
