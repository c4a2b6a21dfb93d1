route-11: the base block's repairs moved to the tree stage, built from an empty build folder
============================================================================================

signoff-6 left four classes open on route-10's database: 434 slew misses at
ss on 47 nets, 29 register clock pins over 150 ps at tt, setup at ss
-0.168 ns on two prefetch FIFO count endpoints, and two antenna nets. The
repair of the routed database on its own extracted parasitics had fixed
the first three there but could not be routed (``runs/repair.rst``). This
attempt makes the same kinds of edit before global routing, each at the
cause that signoff-6's reports show, and builds the block again from an
empty ``build/`` in a fresh clone.

Causes read off route-10
------------------------

A session of the flow's own tools on route-10's database and its extracted
parasitics put every slow net of signoff-6 beside its slew on placement
estimates (``estimate_parasitics -placement``), its driver, its loads, its
diodes and the distance from its driver to its furthest load:

- Eleven a222oi_1 gates into the SRAM write data were over 0.5 ns on
  placement estimates already (0.51 to 0.68 ns) across 6 to 34 um. It is
  the only size of its cell, and a buffer behind it, which repair had put
  on one (``wire30070``), still sees its slow edge.
- Eight upper clock nets of ``pix_clk``, each a clkbuf_16 driving 11 to 22
  leaf buffers, were at 0.41 to 0.57 ns on placement estimates and 0.47 to
  0.66 ns routed. The tree stage's upsizing could not help, since they are
  the largest clock buffer already.
- Three leaf nets of the reorder write gate were at 0.19 to 0.22 ns on
  placement estimates and 0.43 to 0.50 ns routed: their registers sit in
  the south strip 476 to 574 um from the leaf buffers. Estimates do not
  show these; the distance does.
- The two clock port buffers drive 2.0 mm and 0.65 mm to the tree roots.
- The long signal nets over the limit ran 680 to 1,100 um on buf_12 and
  buf_16 drivers with up to 45 antenna diodes: 0.35 to 0.40 ns on
  placement estimates, 0.50 to 0.61 ns routed. Global route's own log shows
  the diodes' part: its slew repair left no miss, and after antenna repair
  put in 1,916 diodes there were 318, with setup at -0.375 ns.

The flow's changes
------------------

Each is in the flow that ``make`` runs, with its reason in the script:

- ``flow/config.tcl``: a222oi_1 is kept out of synthesis and repair.
- ``flow/cts.tcl``: one clkbuf_16 repeater on the pix_clk port net (the
  net is cut every 1,000 um; 600 um gave three, and the registers' mean
  arrival rose from 3.82 to 4.46 ns at ss on a trial of the tree on
  route-10's placement). pclk's roots lie 407 um from its pin buffer and
  get none.
- ``flow/cts.tcl``: after the tree and its upsizing, a clock net is split
  between its buffer and a copy of it placed at its far group of loads
  when a register on it lies more than 300 um from the buffer, or when its
  loads see more than 0.25 ns (leaf nets) or 0.38 ns (nets of clock buffers)
  at ss on placement estimates; up to three passes. A first rule held every
  net to 0.25 ns and split 81 nets on the trial, moving wire up the tree
  into its forks, so upper nets now have their own target and a fork of two
  loads is never split.
- ``flow/cts.tcl``: ``repair_design`` after the tree, with a 500 um wire
  limit, ahead of timing repair. At a 50% slew margin its first pass had
  not ended after 26 minutes (cts-18), so it keeps global route's 20%; at
  20% it took 27 seconds on route-10's tree.
- ``flow/cts.tcl`` and ``flow/global_route.tcl``: setup repair after the
  tree and at global route keeps a 0.3 ns margin (the prefetch path lost
  0.30 ns from the tree to sign-off on route-10); global route's slew repair
  has the same wire limit.

Runs
----

All at the pinned eight threads, from ``git clone`` of the commit named,
with ``build`` linked to an empty folder under ``/var/cache``, by
``make views``:

- place-6 (``14e8db3``): synthesis 31,343 cells with no a222oi_1, floorplan
  45.95%, placement repaired to +0.022 ns at ss.
- cts-18a (``589facd``): stopped by hand at the split step, to change the
  repeater spacing after the trial's arrival figures.
- cts-18 (``00ad3f2``): stopped by hand after 26 minutes in the 50% slew
  repair.
- cts-19 (``68b6d73``), route-11: the tree, global route, detailed route
  and the final database, and the views. The stages from the tree on took
  13, 7 and 55 minutes (route-10's detailed route took 2 hours 15 minutes).

::

    cts: pix_clk roots 1813 um from the pin buffer, 1 repeaters
    cts: 6 clock nets split in 3 passes, 2 still over target or distance; 1 register clock pins over 0.25 ns (ss), worst 0.254 ns
    cts: pix_clk port registers at the mean 3.912 ns (ss), 11 early ones delayed on 3 leaves
    cts: after slew repair, 0 slew and 0 capacitance misses (ss)
    cts: after repair, setup WNS 0.243 ns TNS 0.000 ns (ss), hold WNS 0.356 ns (ss) 0.095 ns (ff)
    5_1_global_route: 1042 antenna diodes, 84 on clock nets
    5_1_global_route: setup WNS 0.050 ns TNS 0.000 ns (ss), hold WNS 0.350 ns (ss) 0.054 ns (ff)
    5_1_global_route: 32 slew and 0 capacitance misses on global-route parasitics
    route: 0 router violations

Detailed routing left 70 antenna nets, then 4, then 1, and none after its
third antenna round.

Sign-off (signoff-7, signoff-8)
-------------------------------

signoff-7 ran ``signoff run signoff/kangaroo_tnr.toml --record`` in the
clone on route-11's database and was stopped once its checks had named
what changed: setup, the antennas and the clock slew at tt no longer
failed, so their rows in ``signoff/pending`` had to go (the command fails
a row under which nothing fails), and the capacitance of one SRAM output
had become a miss. signoff-8, the record run, ran on the same database
with the corrected list at ``f9f967f`` (checks 3,311 s, DRC the longest)::

    SIGNOFF OPEN kangaroo_tnr (not signed off): 28 passed; open: electrical; not applicable: frozen, rebuilt, levels, faults, record

``runs/signoff.csv`` is that run's. The project's own checks then ran on
the same database in the clone (``make four-state bench clock-report
scan-check derate-check check-placed loop-report``), and all passed:
FOUR-STATE PASS, 12 bench runs, the clock report with every figure within
its limit, SCAN PASS through all nine chains (730 to 744 flops on the
``pix_clk`` chains, 365 on ``pclk``), the derate check, the placed-design
check and the loop report.

=====================================  ===============  ===============
figure                                 signoff-6        signoff-8
=====================================  ===============  ===============
database                               route-10         route-11
setup at ss, func                      -0.168 ns        +0.331 ns
hold at ff, func                       +0.037 ns        +0.074 ns
shift, setup at ss and hold at ff      +3.61, +0.037    +4.43, +0.074
slew misses at ss (0.5 ns)             434 pins         63 pins
worst slew at ss                       0.769 ns         0.685 ns
capacitance misses                     none             1 pin, 28.34 fF
register clock pins over 150 ps, tt    29 of 6,262      none (144.7 ps)
antenna nets                           2                0
pix_clk port registers from the mean   0.404 ns         0.378 ns
IR drop                                0.54%            0.55% (9.8 mV)
DRC, LVS                               0, pass          0, pass
placed cells, utilization              47,300, 48.34%   46,538, 48.68%
power, workload                        116.2 mW         117.4 mW
motion loops, setup at ss              +5.94, +6.02     +6.19, +6.37
=====================================  ===============  ===============

The motion loop figures are from ``make loop-report`` (long filter, short
filter), and the clock report put the SRAM clock pins at most 0.420 ns
(ss) and 0.092 ns (ff) from their registers, against 0.50 and 0.165 ns.

What is left
------------

The 63 slow pins sit on 15 nets: long buffered nets whose antenna diodes
(up to eleven on one net) load them after their drivers were sized, the
reorder write gate's output into its tree root (0.597 ns), the pclk root's
input (0.538 ns), and a few single gates; the worst is 0.685 ns. The
capacitance miss is ``u_reorder.u_slot2.u_macro/dout1[2]``: the SRAM read
port drives its net itself, 28.34 fF at ss against the macro's 27.56 fF,
which global route's estimate did not show. Both are rows of
``signoff/pending``. No repair of them was tried after signoff-8.
