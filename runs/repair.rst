repair-1 to repair-5: repair on the routed database, not converged
===================================================================

signoff-5 left four classes on route-10's database, and all four are
small sets of nets once the flow's own extraction is read (the figures
match signoff-5's within one pin and 1 ps)::

    repair: routed, setup WNS -0.167 ns TNS -0.326 ns (ss), hold WNS 0.405 ns (ss) 0.078 ns (ff)
    repair: routed, 433 slew and 0 capacitance misses, 29 register clock pins over 0.20 ns (ss)

- The 433 slew pins sit on 47 nets. Ten are weak gates (a222oi_1 into the
  SRAM write data) or long buffered nets with up to 45 antenna diodes,
  eight are upper clock nets whose clkbuf_16 drives 11 to 22 leaf buffers
  across up to 800 um, and the two clock port buffers drive 1.9 mm.
- The 29 slow register clock pins are all ``u_reorder.write_data``. The
  registers sit in the south strip at y = 110 um, while the three leaf
  buffers of the write gate that clock them sit at y = 560 to 590 um.
- Setup misses on the two prefetch count endpoints of signoff-5.

A post-route repair stage was written for these: it splits each slow clock
net between its buffer and a copy of it placed at the far group of loads,
runs ``repair_design`` and ``repair_timing`` on the extracted parasitics,
legalizes only the new and resized cells with every other cell locked,
and routes only the nets whose pins changed. On the routed parasitics the
repair itself did what was asked::

    repair: 13 clock nets split
    repair: repaired, setup WNS 0.136 ns TNS 0.000 ns (ss), hold WNS 0.333 ns (ss) 0.101 ns (ff)
    repair: repaired, 107 slew and 0 capacitance misses, 0 register clock pins over 0.20 ns (ss)
    repair: 47244 cells locked, 204 to legalize
    5_3_repair: 429 nets to route again

None of the runs got the changed nets routed:

- repair-1 stopped on a script error before routing.
- repair-2 stopped in detailed routing on ``[ERROR DRT-1231] Pin
  u_apb.write_select\[9\]$_DFF_PN0_/RESET_B does not have access point``,
  a pin on no changed net. Every later incremental route on this database,
  the ECO's too, stops on the same pin and then on
  ``u_config.cfg_frame_height[0]``'s.
- repair-3 took up that pin's net and routed again, and stopped on the same
  pin. Taking up the nets of the cells around the pin as well got past it.
- repair-4 routed with those nets taken up. Its first iteration left 14,411
  violations, 7,563 of them met1 shorts, 2,466 on met2 and 1,534 on met3,
  and they fell by 6% to 20% an iteration, at four to five minutes each::

      [INFO DRT-0199]   Number of violations = 14411.
      [INFO DRT-0199]   Number of violations = 11594.
      [INFO DRT-0199]   Number of violations = 10437.
      [INFO DRT-0199]   Number of violations = 9830.
      [INFO DRT-0199]   Number of violations = 9153.
      [INFO DRT-0199]   Number of violations = 8619.

  It was stopped after six iterations.
- repair-5 added a rip-up of every net named in a violation that the
  router leaves, since the router does not move the wires that it did not
  lay. It was at 10,793 after three iterations when it was stopped, so
  that its cores could serve the ECO layout.

The router's work grows with the long nets that the repair changes: the
13 split clock nets and the buffered nets run for hundreds of microns
through the densest part of the logic band. The ECO, which changes 296
nets around one unit, started from 1,584 to 2,634 violations on the same
database. The stage is out of the flow again, the final database is still
route-10's, and the four classes stay open in ``signoff/pending``. The next
attempt is the same set of edits made at global route, before detailed
routing, where only their slew on extracted parasitics told them apart.

===========  ================  ==========================================
run          stopped at        result
===========  ================  ==========================================
repair-1     before routing    script error
repair-2     detailed route    DRT-1231 on a pin of no changed net
repair-3     detailed route    DRT-1231 again on the same pin
repair-4     iteration 6       8,619 violations left
repair-5     iteration 3       10,793 violations left
===========  ================  ==========================================

signoff-6
---------

``signoff run signoff/kangaroo_tnr.toml --record`` ran again on route-10's
unchanged database, with the slack and antenna rows of ``signoff/pending``
that signoff-5 led to. It wrote the same ``runs/signoff.csv`` and ended::

    SIGNOFF OPEN kangaroo_tnr (not signed off): 25 passed; open: antenna, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

Its DRC took 52 minutes and LVS 28, both clean.

repair-6 and repair-7: the post-route repair stage on route-11
==============================================================

route-11 left two small classes on the database that ``make`` builds:
63 pins over 0.5 ns of slew at ss on 15 nets, and one SRAM read output,
``u_reorder.u_slot2``'s ``dout1[2]``, over its 27.56 fF. Read with this
flow's own extraction of route-11 (``5_2_route_slow.spef``), the slew misses
are the same 63 pins, and 42 more nets lie within 10% of the limit. Their
placement estimates were 0.14 to 0.42 ns: the placement's buffers drive
routed wires that run longer and lower than the estimate, with antenna
diodes on them::

    MISS net28603 routed=0.685 est=0.341 place28613 sky130_fd_sc_hd__buf_4 loads=1 diodes=0 far=319
    MISS net30520 routed=0.605 est=0.422 place30530 sky130_fd_sc_hd__buf_2 loads=1 diodes=11 far=286
    MISS u_reorder.u_write_gate.gated_clk routed=0.596 est=0.408 sdlclkp_4 loads=1 diodes=1 far=518
    MISS pclk_buffered31852 routed=0.538 est=0.209 pclk_input31862 buf_16 loads=2 diodes=2 far=689

A stage between detailed routing and the final database, ``flow/repair.tcl``
(``5_3_repair``), now repairs them on the routed parasitics of both corners
and routes only the changed nets and their neighbourhood again, with the
ECO stage's incremental route (``flow/incremental.tcl``), which converged on
2,964 nets in link-17 where repair-1 to repair-5 had not on 429. It gives
the two clock nets over the limit a clkbuf_16 halfway to their loads, since
``repair_design`` leaves clock nets alone and the write gate is at its
largest size, and runs ``repair_design`` 10% inside the slew and
capacitance limits.

- repair-6 changed 47 cells (40 resized, 5 buffers, 2 clock repeaters) and
  routed 1,942 nets again to no violation in 11 minutes, with one antenna
  round of 8 diodes. ``signoff --only electrical,slack`` then read 26 pins
  over slew at ss: the worst, 2.495 ns, on a clkbuf_1 that the repair had
  put in to drive 190 um of new wire. A net that repair changes has no
  extracted parasitics, and repair took wire-load models for it
  (``EST-0027``). The SRAM output was not touched and read 29.22 fF: the
  SRAM's Liberty gives its limit on the bus, and this flow's timer does not
  apply it to the bits, so repair saw no capacitance miss there. Placement
  estimates alongside the extracted parasitics stopped the repair at once
  (``EST-0104 inconsistent parasitics state``, the first try of repair-7).
- repair-7 keeps buf_1, buf_2, clkbuf_1 and clkbuf_2 out of the repair,
  and gives each SRAM read output whose routed load at ss is over 75% of
  27.56 fF a buf_4 beside its pin (14 outputs, 20.9 to 28.3 fF). It changed
  61 cells and routed 2,240 nets again to no violation and no antenna
  net.

::

    repair: routed, 63 slew and 0 capacitance misses
    repair: sram_output_buffer_6 buffers u_reorder.u_slot2.u_macro/dout1[2], 28.3 fF at ss against 27.56 fF
    repair: repaired, before routing, setup WNS 0.336 ns (ss), hold WNS 0.146 ns (ss) 0.023 ns (ff)
    repair: 61 cells changed, 154 nets changed, 2215 nets within 10.0 um of them
    repair: 2240 nets routed again, 0 router violations, 0 nets with antenna violations

==============================  ====================  =========  ============
sign-off, electrical and slack  route-11 (signoff-8)  repair-6   repair-7
==============================  ====================  =========  ============
slew pins over 0.5 ns at ss     63 on 15 nets         26         5 on one net
worst slew at ss                0.685 ns              2.495 ns   0.678 ns
capacitance misses at ss        1 (SRAM, 28.34 fF)    2          none
setup at ss                     +0.331 ns             +0.345 ns  +0.341 ns
hold at ff                      +0.074 ns             +0.076 ns  +0.076 ns
==============================  ====================  =========  ============

The one net left, ``net33269``, is driven by repair-6's and repair-7's own
buffer ``wire33279`` (clkbuf_4 in repair-7), whose 190 um of new wire to
two placement buffers and their diodes reads 0.678 ns. A second pass of the
repair on its own result would take it, and was not run: the ECO revision
was laid out on repair-7's database in the same session.

signoff-9
---------

``signoff run signoff/kangaroo_tnr.toml --record`` ran on repair-7's
database at ``74acc3a``, with the capacitance row gone from
``signoff/pending`` and the slew row at repair-7's figure, and ended::

    SIGNOFF OPEN kangaroo_tnr (not signed off): 28 passed; open: electrical; not applicable: frozen, rebuilt, levels, faults, record

Setup at ss +0.341 ns, hold at ff +0.076 ns, shift +4.414 ns, clock slew
at tt 138.2 ps, IR drop 0.55% (9.8 mV), DRC clean, LVS pass, no antenna
net, 46,565 placed cells at 48.68%. The ``kangaroo_tnr`` rows of
``runs/signoff.csv`` are this run's.
On the same database the clock report (SRAM clock pins 0.319 ns at ss and
0.089 ns at ff from their registers), the scan check (nine chains, 730 to
744 and 365 flops), the derate and placed-design checks, the four-state
check and the loop report (+6.191 ns long, +6.349 ns short at ss) passed.

The repair's second and third passes
------------------------------------

repair-8 and repair-9, in ``make signoff``'s run from an empty build folder,
added passes on the first pass's own extraction, and signoff-12 on
repair-9's database ended ``SIGNOFF PASS``. They are recorded in
``runs/release.rst``.
