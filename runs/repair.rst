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
