# Kangaroo-TNR

Kangaroo-TNR is the staggered-HDR temporal noise reduction and merge block of
an automotive camera ISP. It takes line-interleaved long- and short-exposure
rows from the sensor receiver at two 12-bit pixels per clock, holds each long
row in a ring of five SRAMs until its short row arrives, filters both
exposures against the previous frame (window SAD, 17-knot noise model, a motion
state recursive along the row, recursive blend), and merges them into a 16-bit
linear pixel pair for the tone mapper. History for both exposures streams to
and from the frame store through four SRAM FIFOs. The block is one flat level
in sky130hd at 75 MHz (13.333 ns at ss, 1.60 V, 100 C), with nine
`sky130_sram_2kbyte_1rw1r_32x512_8` macros and an APB register file on its own
clock.

![Final layout, cells by unit](runs/layout_cells.png)

The picture shows the cells of the final database (run `edge-pins-6`,
section Base revision, signed off by signoff-21): the four
history FIFOs in the north macro row, the five ring SRAMs in the south row,
and the logic band between them, coloured by unit where the cell names keep
it (long filter red, short filter blue, merge purple, input green, ring
orange, FIFOs cyan and olive, registers brown). `runs/layout_routed.png`
shows its routing on met1 to met3.

## Status

Release 2.0 is commit `77f562f`. One `make signoff SIGNOFF_FLAGS=--record
ECO_SIGNOFF_FLAGS=--record` at that commit, in a fresh clone with
`build/` linked to an empty folder, laid the base out from synthesis,
signed it off, laid the ECO revision out on the base's final database and
signed that off (section Releases, `runs/release.rst`). Since release 1.2
the RTL has changed three times, each time for inputs that the interface
specifies and the block got wrong:

- The row reorder keeps the first group of every ring slot in flops and
  writes each slot's pending zero words from its own SRAM (findings 16 and
  17 of `doc/design_review.rst`, `runs/reorder.rst`).
- The history FIFOs count owed words before the pair that follows them,
  and their queue of skipped rows is as wide as the skip and filler counts
  (`runs/history_streams.rst`).
- A word that the prefetch FIFO discards in the clock of a start beat that
  closes a short row is charged to that row's lack, so the skip count never
  falls below zero (`27e0f17`, `runs/history_streams.rst`).

Latency stays 16 clocks. The function checks all pass on the RTL of
`27e0f17` (section Function). The base keeps release 1.2's floorplan,
outline and pin order.

- Base revision: **signed off**. signoff-21, the release run's sign-off
  on edge-pins-6, ended `SIGNOFF PASS kangaroo_tnr: 29 passed`, and every
  own check of the run passed on the same database.
- ECO revision: **signed off**. signoff-e16, the release run's sign-off
  on link-45 (215 cells added and 2 resized of the 250), ended `SIGNOFF
  PASS kangaroo_tnr_eco: 30 passed`, and every own check of the run
  passed on the same database.

`signoff/pending` is empty. The integration notes (`doc/integration.rst`)
give the release run's clock, drop, scan and view figures.

### Function

Each check below ran on the RTL, tests and cases of `27e0f17`, and the ECO rows on the patch of `9d63d65`:

| check | result |
|---|---|
| `make cases-check` | the 23 committed cases match the model |
| `make bench` | 23 of 23 runs pass, latency 16 for every pair, 75.002 Mpixel/s in `workload`, about 15 s of 40 |
| the RTL before the skip count change on the same bench | fails `owed_one_row_start`, `owed_one_frame_start` and `owed_one_repeated_row` (`runs/history_streams.rst`) |
| `make test` (twelve sign-off runs) | lock, design, bench, coverage and mutants pass: 100% of 738 lines and 420 branches; mutants 30 of 30 and 20 of 20 caught |
| `make prove-reorder` | PASS, no specified long pair differs within 16 clocks |
| `make prove-gate`, `make prove-fifo`, `make prove-loop` | PASS; PASS; PASS |
| `make eco-cases-check`, `make eco-bench` | pass; 24 of 24 runs (the 23 base runs and `motion_link`), latency 16 |
| `make eco-faults` | 10 of 10 planted link faults caught by `motion_link` |
| `make eco-test` (ECO sign-off runs) | lock, design, bench, coverage and mutants pass: 100% of lines and branches, 100% of mutants and control mutants |
| `make eco-prove-loop`, fault run | PASS; fails on the planted fault, as it must |

`make bench` runs 23 runs, but the sign-off command's bench takes at
most twelve, so `design.json` lists release 1.2's twelve without `slots`
and with `read_ahead_sweep`. `read_ahead_late`, `zero_words_lost`, the
five runs of the owed words and the three of the skip count run in `make
bench` only. In `owed_frame_start` a short row starts one clock
after its long row's only beat, so its long pixels are unspecified
(interface, Gaps and row lengths): the model marks the merged pairs and
long words that depend on them, and the bench compares their row and flags
but not their data (128 pairs and 64 words).

`make prove-reorder` passes when no specified long pair differs within 16
clocks between the reorder as written and a copy whose read buffer select
is held at 1 after reset. Its search space holds eight words per SRAM, the
first two groups. The sign-off command does not prove clock gates, so a
draw with `--seed 2` leaves `u_filter_short`'s gate enable `valid[10]`
stuck at 1 alive, and `make prove-gate` proves that term unobservable.

### Base revision

Every figure below comes from the runs named in its row, on the RTL of
`27e0f17`. The release run's stages from synthesis (place-21 to
edge-pins-6, in a fresh clone of `77f562f` with an empty build folder)
wrote a netlist and databases equal byte for byte to those of place-20 to
edge-pins-5, the earlier fresh clone of `a63b728` (`cmp`), and gave the
same stage lines (`runs/runs.rst`, `runs/release.rst`). The `3_place`
line is place-20's placement report, which the release run does not
write:

    floorplan: utilization 46.47% (target 46% +/- 1)
    3_place: setup WNS -0.018 ns (ss), hold 0.087 ns (ff), 47,479 cells at 48.54%, global route 11.49% with no overflow
    place: 322 pins placed at doc/pin_order.txt
    scan: 6864 flops on 9 chains
    cts: after repair, setup WNS 0.318 ns TNS 0.000 ns (ss), hold WNS 0.271 ns (ss) 0.083 ns (ff)
    5_1_global_route: setup WNS 0.111 ns TNS 0.000 ns (ss), hold WNS 0.366 ns (ss) 0.085 ns (ff)
    route: 0 router violations
    5_3_repair: routed, setup WNS 0.534 ns (ss), hold WNS 0.192 ns (ss) 0.052 ns (ff)
    5_3_repair: routed, 76 slew and 0 capacitance misses
    5_5_repair: routed, setup WNS 0.516 ns (ss), hold WNS 0.191 ns (ss) -0.039 ns (ff)
    5_6_pin_slew: routed, setup WNS 0.517 ns (ss), hold WNS 0.192 ns (ss) 0.024 ns (ff)
    5_6_pin_slew: 0 cells resized, 3 hold cells added, 21 nets routed again, 0 router violations, 0 nets with antenna violations
    5_7_edge_pins: 0 pins moved, 0 nets routed again, 0 router violations, 0 nets with antenna violations

The placement stage places every signal pin at its edge, layer and centre
in `doc/pin_order.txt`, the released order, and `make pin-order` read the
final database's pins back equal to that file. The scan stitching moves
the nearest run of flops clocked straight from the port to each chain's
start and end, since the first and last flops of a chain are port
registers. The post-route repair (`flow/repair.tcl`) repairs slew and
capacitance on the routed parasitics in three passes, each on the last
one's extraction, and repeats a clock net over the slew limit midway to
its loads (here `u_filter_long.pipe_clk` and a `pclk` branch). The load pin
slew stage (`flow/pin_slew.tcl`) sizes the drivers of load pins over 90%
of the 0.5 ns limit and repairs hold on the last pass's extraction. The
edge pin stage (`flow/edge_pins.tcl`) moved no pin and stays as a guard.

The release run's sign-off (signoff-21, `--record`, at `77f562f`) ended:

    SIGNOFF PASS kangaroo_tnr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's checks in the same run passed on the same database:
FOUR-STATE PASS, the bench (23 runs), the clock report (every figure
within its limit), SCAN PASS through all nine chains (808 to 817 flops on
each `pix_clk` chain, 365 on `pclk`), the derate check, the placed-design
check and the loop report. `make pin-order` is not a step of the release
run; its script (`scripts/pin_order.tcl`), run by hand on edge-pins-6's
database, read every pin back equal to `doc/pin_order.txt`.
signoff-21 left the base rows of `runs/signoff.csv` as signoff-20 had
written them, figure for figure.

| target | limit | measured | run |
|---|---|---|---|
| pix_clk setup at ss_100C_1v60, func | slack >= 0 at 13.333 ns, 0.4 ns uncertainty, 5% OCV | +0.515 ns | signoff-21 |
| hold at ff_n40C_1v95 | slack >= 0, 50 ps uncertainty | +0.047 ns | signoff-21 |
| shift mode at 50 ns | slack >= 0 | setup +3.81 ns (ss), hold +0.047 ns (ff) | signoff-21 |
| placed timing, before the tree | WNS no worse than -0.67 ns | -0.018 ns | place-20 (place-21 equal) |
| throughput | >= 75 Mpixel/s | 75.002 Mpixel/s | bench `workload`, signoff-21 |
| latency | one value, <= 20 clocks | 16 clocks for every pair | bench, all runs |
| cells | about 36,000 (at most 72,000) | 34,727 synthesized (34,578 without buffers and ties), 556,759 um2 of cells routed | signoff-21 |
| starting utilization | 46% +/- 1 | 46.47% (48.54% placed, 49.41% routed) | place-20, signoff-21 |
| outline | about 2:1, long side west to east; die at most 6.56e6 um2 | core 3,760.04 x 1,710.88 um (2.2), die 6.55e6 um2 | signoff-21 |
| pin order | the released order | every pin at its line of `doc/pin_order.txt` | `scripts/pin_order.tcl` on edge-pins-6, compared as `make pin-order` does |
| static IR drop | <= 3% per rail, 5 mW per SRAM | 0.55% (9.93 mV) | signoff-21 |
| DRC, LVS | clean | 0 violations, LVS pass | signoff-21 |
| routing | met1 to met5, no violation | 0 router violations, no overflow | route-22, signoff-21 |
| antennas | none | none | signoff-21 |
| pix_clk port registers | within 0.5 ns of the mean | 0.417 ns at ss | signoff-21 |
| clock slew at tt | <= 150 ps | 145.1 ps | signoff-21 |
| SRAM clock pins | within 0.50 ns (ss) and 0.165 ns (ff) of their registers | 0.253 ns and 0.086 ns | clock report on edge-pins-6 |
| slew and capacitance | Liberty and SDC limits | none over | signoff-21 |
| coverage | 90% of lines and branches | 100% and 100% | signoff-21 |
| mutants | 85% and 70% caught | 100% and 100% | signoff-21 |
| motion loops, setup at ss | room for the ECO's selects | +6.437 ns long, +6.026 ns short | loop report on edge-pins-6 |
| power, workload | (recorded) | 120.0 mW | signoff-21 |

Figures of paths through an SRAM rest on its typical-only Liberty, derated
by 2.30 late and 0.42 early (specification, section SRAM timing), and are
estimates.

### ECO revision

![ECO layout, changed cells marked](runs/layout_eco.png)

The ECO revision (the cross-exposure motion link on CONTROL bit 1) is a
patch in `eco/` that `make eco-tree` applies to a copy of the tree. Its
layout stage, `make eco-layout`, lays the revision out on the base's final
database. The link selects take over the base's own select nets
(`eco/eco_cones.py --rectify`), so that the loop's second table select and
state registers need no copy, and the knee is compared in carry-save form
with a carry-select sign, placed by the difference delay taps of its bits.
The CONTROL read-back is the base's own read-back net OR `control_link`
AND the base's address condition, one a21o, proved by SAT. The knee bits
and history taps give their new loads a buffer beside their register, so
that every long wire of the change is a new net, sized for free. A new
flop goes with its load logic beside the register of its clock and reset
nearest where that logic's inputs come from. Every new cell is sized for
slew against 0.4 ns at ss on placement estimates and legalized before the
one route, with met5 and via4 held by obstructions, and up to four
antenna rounds follow. A sizing pass (`eco/eco_resize.tcl`) then reads the
laid-out database with its own extraction, takes only sizes that fit on a
cell's own sites, and gives a net of the change that no size mends a
buffer halfway between its driver and the middle of its loads
(`runs/eco-layout.rst`).

The knee comparison's majority gates are instances of `rtl/majority.v`,
a module that synthesis maps on its own and flattens after mapping, so
the carry-select holds. On the flat netlist the mapper had merged the two
halves into one chain of nine maj3 cells ahead of the select, which missed
setup by 0.468 ns on edge-pins-4 (link-42). The patch is now 144 cells
and 2 flops, and on edge-pins-4's database the layout (link-43) read
setup +0.301 ns at ss at 222 of the 250 cells.

The release run laid the revision out on edge-pins-6 (link-45, the
layout stage of `77f562f`):

    eco: after routing, 213 cells added, moved or resized, against a limit of 250
    eco_resize: laid out, setup WNS 0.3267 ns (ss), hold WNS 0.0444 ns (ff), 0 slew misses
    eco_resize: eco_slew_0 buffers the loads of eco_tap_54_net, at 0.473 ns (ss), halfway from eco_tap_54 to the middle of 1 loads, 712 um away
    eco_resize: eco_slew_0 placed 357.3 um from its driver
    eco_resize: 54 nets routed again, 0 router violations, 0 nets with antenna violations
    eco: after sizing, cells added 215, removed 0, resized 2, moved 0; antenna diodes added 83

Its final database equals link-44a's byte for byte, the same sizing pass
run by hand on link-44's laid-out database, which is link-45's
(`runs/eco-layout.rst`). Before `77f562f` the pass put that buffer beside
its driver, where it drove the tap's whole 700 um wire and its 22 antenna
diodes at 0.812 ns (signoff-e15).

The release run's sign-off (signoff-e16, `--record`) ended:

    SIGNOFF PASS kangaroo_tnr_eco: 30 passed; not applicable: rebuilt, levels, faults, record

with setup +0.328 ns at ss, hold +0.046 ns at ff and 217 cells changed,
and wrote the ECO rows of `runs/signoff.csv`. The run's own ECO checks
passed on the same database: SCAN PASS (chains of 808 to 817 and 366
flops), the loop report (+5.104 ns long, +6.042 ns short at ss), the cell
count by function (217 cells), the frozen report with its two fault runs
failing as they must, the link-off proof (35,576 pairs) with its fault run
failing as it must (9 pairs unproven), and `make eco-bench` (24 of 24
runs, latency 16).

| target (ECO revision) | limit | measured | run |
|---|---|---|---|
| pix_clk setup at ss_100C_1v60, func | slack >= 0 | +0.328 ns | signoff-e16 |
| hold at ff_n40C_1v95 | slack >= 0 | +0.046 ns | signoff-e16 |
| shift mode at 50 ns | slack >= 0 | setup +3.79 ns (ss), hold +0.046 ns (ff) | signoff-e16 |
| latency | the base's, 16 clocks | 16 for every pair | signoff-e16, `make eco-bench` |
| cells added, moved and resized | at most 250 | 215 + 2 = 217, none removed or moved; 83 antenna diodes apart | link-45, signoff-e16 |
| frozen SRAMs, pins, grid, tree | unchanged; new flops on existing leaves and chains | held; no met5 or via4 shape of a supply net changed | signoff-e16, `make eco-frozen-report` |
| scan | new flops on existing chains | 808 to 817 and 366 flops, SCAN PASS | `make eco-scan-check` in the release run |
| slew and capacitance | Liberty and SDC limits | none over | signoff-e16 |
| pix_clk port registers | within 0.5 ns of the mean | 0.419 ns at ss | signoff-e16 |
| clock slew at tt | <= 150 ps | 145.0 ps | signoff-e16 |
| static IR drop | <= 3% per rail | 0.55% (9.93 mV) | signoff-e16 |
| DRC, LVS, antennas | clean | 0 violations, LVS pass, none | signoff-e16 |
| link off equals the base | every register pair | 35,576 pairs proven | `make eco-prove-link-off` in the release run |
| cells, utilization, power | (recorded) | 51,307 placed at 49.45%, 120.1 mW | signoff-e16 |
| motion loops, setup at ss | (recorded) | +5.104 ns long, +6.042 ns short | loop report on link-45 |

The picture above shows link-45's changed cells (`make eco-image` on the
release run's databases).

## Releases

Release 2.0 is commit `77f562f`. One `make signoff SIGNOFF_FLAGS=--record
ECO_SIGNOFF_FLAGS=--record` at that commit, in a fresh clone with
`build/` linked to an empty folder, started at 03:50 on 2026-12-25,
reached the views in 2 hours 31 minutes and ended `signoff: every step passed` after
4 hours 26 minutes (`runs/release.rst`):

- Base revision: **signed off**, `SIGNOFF PASS kangaroo_tnr: 29 passed`
  (signoff-21 on edge-pins-6's database, equal byte for byte to
  edge-pins-5's), setup +0.515 ns at ss and hold +0.047 ns at ff.
- ECO revision: **signed off**, `SIGNOFF PASS kangaroo_tnr_eco: 30
  passed` (signoff-e16 on link-45's database), setup +0.328 ns at ss,
  hold +0.046 ns at ff, 217 of the 250 cells.

The run's own checks passed on both databases, and its views are the
hand-off views (`doc/integration.rst`, section Views). Every ECO and
repair script in the tree ran in this build, so none stands outside it.
The edge pin stage moved no pin on this layout and stays in the flow as
a guard.

Release 1.0 is commit `0097ff1`. One `make signoff
SIGNOFF_FLAGS=--record ECO_SIGNOFF_FLAGS=--record` at that commit, in a
fresh clone with `build/` linked to an empty folder (`runs/release.rst`),
rebuilt the base to GDS, signed it off, and laid out and signed off the
ECO revision of that time:

- Base revision: **signed off**, `SIGNOFF PASS kangaroo_tnr: 29 passed`
  (signoff-13 on repair-10's database): setup +0.341 ns at ss, hold
  +0.076 ns at ff, 31,334 cells synthesized.
- ECO revision: **not signed off**, `SIGNOFF OPEN kangaroo_tnr_eco: 28
  passed; open: frozen, electrical` (signoff-e6 on link-24's database),
  with slew at 83 pins on 17 nets and two base nets with new M4M5 vias.

Release 1.1 is commit `06f83bc`. One `make signoff
SIGNOFF_FLAGS=--record ECO_SIGNOFF_FLAGS=--record` at that commit, in a
fresh clone with `build/` linked to an empty folder on a new machine of
the same kind, ran synthesis to the views in 45 minutes and ended
`signoff: every step passed` after 1 hour 34 minutes (`runs/release.rst`):

- Base revision: **signed off**, `SIGNOFF PASS kangaroo_tnr: 29 passed`.
  Every stage line repeated release 1.0's (place-9, cts-21, route-13,
  repair-10), and the `--record` run left the base rows of
  `runs/signoff.csv` unchanged, so release 1.0's base figures stand for it.
- ECO revision: **not signed off**, `SIGNOFF OPEN kangaroo_tnr_eco: 29
  passed; open: electrical` (the lock now passes, beside the locked
  limits). The layout stage repeated link-33 line for line (239 added,
  2 resized, 2 moved, 116 diodes), and the `--record` run left the ECO
  rows of `runs/signoff.csv` unchanged from signoff-e8: setup at ss
  +0.111 ns, hold at ff +0.074 ns, slew at 7 pins on 2 nets (the pending
  row), frozen check passing with its two excepted signal nets.

Its checks on the same databases passed: FOUR-STATE, bench 12 runs,
clock report, SCAN PASS, derate check, placed-design check, loop report
(+6.191 / +6.349 ns) for the base; eco-scan-check (chains of 730 to 744
and 366), eco-prove-link-off (32,183 pairs) and its fault run failing as
required (9 unproven), eco-bench 13/13 at latency 16, loop report
(+4.764 ns long, +6.349 ns short), eco-cell-functions (243 cells) and
eco-frozen-report with its fault run, for the ECO. `make eco-prove-loop`
passed and its fault run failed as required at `06f83bc`, outside the
release run. The views were written by that run; `doc/pin_order.txt` and
the pictures were not rewritten from it.

Release 1.2 is commit `60ba11a`. One `make signoff
SIGNOFF_FLAGS=--record ECO_SIGNOFF_FLAGS=--record` at that commit, in a
fresh clone with `build/` linked to an empty folder, ran synthesis to the
views in 2 hours and ended `signoff: every step passed` after 3 hours 41
minutes (`runs/release.rst`):

- Base revision: **signed off**, `SIGNOFF PASS kangaroo_tnr: 29 passed`
  (signoff-14 on repair-12's database). Every stage line repeated
  release 1.1's, and the `--record` run left the base rows of
  `runs/signoff.csv` unchanged, so release 1.0's base figures stand for it.
- ECO revision: **signed off**, `SIGNOFF PASS kangaroo_tnr_eco: 30
  passed` (signoff-e12 on link-36's database, which is link-35's), with
  setup +0.123 ns at ss, hold +0.074 ns at ff and 244 cells changed,
  which are the ECO rows of `runs/signoff.csv` until the revision is
  signed off again.

At release 1.2 nothing of either revision was open but two listed misses
of the RTL (findings 16 and 17), which the row reorder change closes. The
run's checks on both databases passed. The views of both revisions were written
by the run; from `60ba11a` on, each Liberty view leaves the constraints'
driving cell out, since `write_timing_model` counted it into every clock
arc (57 ps of clock-to-output at ff, 154 to 159 ps at ss;
`doc/integration.rst`, section Views). `make pin-order`, `make image-cells`
and `make image` on the run's base database wrote `doc/pin_order.txt`
and the two pictures equal to the committed files. The ECO revision has
no picture of its own.

## Using the repository

| command | what it does |
|---|---|
| `make test` | The test command: `signoff run signoff/kangaroo_tnr.toml --only lock,design,bench,coverage,mutants` |
| `make bench` | Builds the testbench with Verilator and runs its 23 runs |
| `make cases` | Rebuilds the C++ reference model and regenerates `tests/cases/` |
| `make prove-loop` | Proves the restructured motion loop equal to the loop as first written |
| `make prove-fifo` | Proves that a prefetch FIFO never holds more than 512 words |
| `make prove-gate` | Proves the short filter's clock gate enable term unobservable when stuck open |
| `make prove-reorder` | Shows that no specified long pair changes within 16 clocks when a reset leaves the reorder's read buffer select at 1 (`REORDER_FAULT=priority` must fail) |
| `make four-state` | Four-state reset check of the RTL in Icarus |
| `make place` | Synthesis, scan flops, floorplan, power grid, placement with timing repair and scan stitching, into `build/flow/` |
| `make check-placed` | Holds the placed design to the floorplan and scan targets |
| `make check-early` | `signoff run --early` on the placed database |
| `make scan-check` | Shifts a pattern through all nine scan chains of the netlist |
| `make derate-check` | Holds the SRAM derates of the constraints to the kit's corner ratios |
| `make route`, `make repair`, `make views` | The clock tree, global and detailed routing, the three passes of the post-route repair of slew and capacitance and the load pin slew stage, then GDS, LEF, Liberty and SPEF at three corners, netlist and SDC |
| `make pin-order` | Reads the final database's pins back into `build/flow/pin_order.txt` and fails where they differ from the released `doc/pin_order.txt` |
| `make unit-placement` | Cells and spread in x of each unit on the final database |
| `make clock-report`, `make loop-report` | Clock arrival figures and the motion loops' worst paths on the final database |
| `make signoff` | Every stage to GDS, then side by side `signoff run` on the final database with the project's own checks, and `make eco-signoff` for the ECO revision (`SIGNOFF_FLAGS=--record ECO_SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`) |
| `make eco-tree`, `make eco-bench`, `make eco-prove-loop` | Applies the ECO patch to a copy in `build/eco/tree`, runs the base runs and `motion_link` on it, and proves its loop |
| `make eco-layout`, `make eco-views`, `make eco-signoff` | Lays the ECO revision out on the base's final database and sizes its cells again on the routed parasitics, writes its views, and signs it off with its own checks (`ECO_FIRST_STEPS=eco-views` signs off a layout that is there) |
| `make eco-cell-functions`, `make eco-frozen-report` | The ECO's changed cells by function, and its changed met5 and via4 shapes by net |
| `make eco-image` | Writes `runs/layout_eco.png` from the final ECO database, with the added, resized and moved cells marked |
| `scripts/worst_path.py REPORT TITLE OUT` | Cuts the path of least slack out of a sign-off timing report (`setup.rpt`, `hold.rpt`) into a run record such as `runs/paths_*.txt` |
| `scripts/ring_paths.tcl` | The worst setup slack at ss into each group of ring registers of a stage (`RING_STAGE`, default `3_place`), run with `openroad` |

`.ci/run` runs the flow through placement beside the loop, FIFO, clock gate and reorder proofs with
the derate check, and beside the cases check and the test command, and then the two placed-design
checks. Make `build/` a link to a folder outside the checkout before a long run.

The project needs these installed tools: `signoff` (the sign-off command, which
judges every check that the project does not write itself), Yosys with
`read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, g++ and
GNU make, with the sky130A kit in `$PDK_ROOT` and OpenROAD-flow-scripts'
sky130hd platform files in `$FLOW_HOME`.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | The specification (`plan.rst`), the interface (`interface.rst`) and the design review table (`design_review.rst`) |
| `rtl/` | The RTL, one module per file; `rtl/reference/` holds the motion loop as first written |
| `model/` | The C++ reference model and the generator of `tests/cases/` |
| `tb/` | The self-checking testbench and the SRAM simulation model |
| `tests/` | Generated cases (`cases/`, `eco_cases/`), the four-state check and the scan bench |
| `formal/` | The motion loop, prefetch FIFO, clock gate and reorder proofs |
| `eco/` | The ECO revision's patch, its layout stage and its make targets |
| `constraints/` | The SDC files by mode |
| `flow/` | The block's Tcl flow, driven by `flow/flow.mk` |
| `scripts/` | The project's own checks and the layout picture |
| `signoff/` | The sign-off configuration, the locked limits and the open items (`pending`) |
| `runs/` | The table of runs, run records, pictures and report excerpts |
