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

The picture shows the cells of the final database (run `edge-pins-1`,
section Base revision): the four
history FIFOs in the north macro row, the five ring SRAMs in the south row,
and the logic band between them, coloured by unit where the cell names keep
it (long filter red, short filter blue, merge purple, input green, ring
orange, FIFOs cyan and olive, registers brown). `runs/layout_routed.png`
shows its routing on met1 to met3.

## Status

Release 1.2 is commit `60ba11a`, the last release whose run started from an
empty build folder in a fresh clone (section Releases). Since then the RTL
has changed twice, each time for inputs that the interface specifies and
the block got wrong:

- The row reorder keeps the first group of every ring slot in flops and
  writes each slot's pending zero words from its own SRAM (findings 16 and
  17 of `doc/design_review.rst`, `runs/reorder.rst`).
- The history FIFOs count owed words before the pair that follows them,
  and their queue of skipped rows is as wide as the skip and filler counts
  (`runs/history_streams.rst`). The interface's sections Missing rows,
  Prefetch FIFO and Write-back FIFO give the new edges.

Latency stays 16 clocks. The base revision is laid out again from
synthesis on release 1.2's floorplan and outline, with its pins on the same
edges and in the same regions. The pin placer orders the pins inside each
region from the netlist, so `doc/pin_order.txt` (written from the new
database) moves 227 pins along their edges, by about 1 um for most, and
swaps a few bits of a bus inside its span. Every script of `flow/` and
`eco/` runs in `make signoff` on this layout; no stage or patch of an
earlier layout is left outside the build.

- Base revision: **signed off**, `SIGNOFF PASS kangaroo_tnr` (signoff-16 on the final
  database of place-17, cts-28, route-18, repair-14, pin-slew-1 and
  edge-pins-1, at `9b11f4c`). A fresh clone of `141d750` with an empty
  build folder rebuilt that database byte for byte and passed again
  (signoff-17, `runs/release.rst`).
- ECO revision: **signed off**, `SIGNOFF PASS kangaroo_tnr_eco` (signoff-e13
  on link-40's database, laid out on the same base by the stage of
  `576cc19`), 237 of the 250 cells (section ECO revision).

The base runs up to signoff-16 ran in a checkout that moved from
`85a0916` (synthesis to the post-route repair) to `2a30f19` (the load pin
slew stage) and `9b11f4c` (the edge pin stage, views and sign-off), with
`build/` linked to a folder that was empty when synthesis started; the
commits between them change no input of the stages before the new one,
and make redoes a stage only when the content of its inputs changes. The
fresh clone's run at `141d750` repeated every stage line. The ECO layout
and its sign-off ran in the working checkout at `576cc19` on that base.

**Open:** release 2.0, one `make signoff SIGNOFF_FLAGS=--record
ECO_SIGNOFF_FLAGS=--record` at one commit in a fresh clone with an empty
build folder, for both revisions. The run at `141d750` is not one: its
ECO branch ran the layout stage that link-38 had shown to fail on this
base, and was stopped (`runs/release.rst`). The base branch alone took
about 3 hours 35 minutes, and the ECO branch needs about 2 hours after the
views.

### Function

Each check below ran on the RTL of `85a0916` or later (the RTL has not
changed since), with the tests and cases of `d13fe03` or later:

| check | result |
|---|---|
| `make cases-check` | the 20 committed cases match the model |
| `make bench` | 20 of 20 runs pass, latency 16 for every pair, 75.002 Mpixel/s in `workload`, about 13 s of 40 |
| the RTL before the history stream change on the same bench | fails `owed_end_beat`, `owed_start_beat`, `owed_skipped_rows`, `owed_frame_start`, `skip_burst`, `gaps` and `pix_reset` (`runs/history_streams.rst`) |
| `make test` (twelve sign-off runs) | lock, design, bench, coverage and mutants pass: 100% of 735 lines and 420 branches; mutants 30 of 30 and 20 of 20 caught |
| `make prove-reorder`, fault run | PASS, no specified long pair differs within 16 clocks (307 s); `REORDER_FAULT=priority` fails with a witness at clock 16, as it must |
| `make four-state`, `make prove-gate`, `make prove-fifo`, `make prove-loop` | FOUR-STATE PASS; PASS; PASS; PASS |
| `make eco-cases-check`, `make eco-bench` | pass; 21 of 21 runs (the twenty base runs and `motion_link`), latency 16 |
| `make eco-faults` | 10 of 10 planted link faults caught by `motion_link` |
| `make eco-test` (ECO sign-off runs) | lock, design, bench, coverage and mutants pass: 100% of 741 lines and 428 branches; mutants 30 of 30 and 20 of 20 caught |
| `make eco-prove-loop`, fault run | PASS; fails on the planted fault, as it must |

`make bench` runs twenty runs, but the sign-off command's bench takes at
most twelve, so `design.json` lists release 1.2's twelve without `slots`
and with `read_ahead_sweep`. `read_ahead_late` and `zero_words_lost`
(findings 16 and 17) and the five runs of the history stream change run in
`make bench` only. In `owed_frame_start` a short row starts one clock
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

Every figure below comes from the runs named in its row, all on the RTL of
`85a0916`. The stages from synthesis gave (`runs/runs.rst`):

    floorplan: utilization 46.46% (target 46% +/- 1)
    3_place: setup WNS 0.007 ns (ss), hold 0.089 ns (ff), 47,742 cells at 48.52%, global route 11.66% with no overflow
    cts: after repair, setup WNS 0.327 ns TNS 0.000 ns (ss), hold WNS 0.370 ns (ss) 0.084 ns (ff)
    5_1_global_route: setup WNS 0.123 ns TNS 0.000 ns (ss), hold WNS 0.343 ns (ss) 0.067 ns (ff)
    route: 0 router violations
    5_3_repair: routed, setup WNS 0.439 ns (ss), hold WNS 0.193 ns (ss) 0.036 ns (ff)
    5_3_repair: routed, 85 slew and 0 capacitance misses
    5_4_repair: routed, setup WNS 0.445 ns (ss), hold WNS 0.259 ns (ss) 0.063 ns (ff)
    5_5_repair: routed, 2 slew and 0 capacitance misses
    5_6_pin_slew: 4 cells resized, 18 nets routed again, 0 router violations, 0 nets with antenna violations
    5_7_edge_pins: 1 pins moved, 1 nets routed again, 0 router violations, 0 nets with antenna violations

The post-route repair (`flow/repair.tcl`) repairs slew and capacitance on
the routed parasitics in three passes, each on the last one's extraction.
It judges a net by its driver, and after its third pass two SRAM address
pins were still at 0.522 and 0.501 ns at ss behind a buf_6 and a buf_2 with
long wires. The load pin slew stage (`flow/pin_slew.tcl`) gives the driver
of every load pin over 90% of the 0.5 ns limit the next size of its own
cell and routes its nets again. Clock drivers keep their size.

The first sign-off run on that database (signoff-15) passed every check
but DRC, which found one met3 spacing error at the west edge: the pin
placer had put `pix_in_data[17]` 0.21 um above `pix_clk`, whose 2 um pin
the floorplan places first. The edge pin stage (`flow/edge_pins.tcl`)
moves each placed pin that stands closer than its layer's spacing to a
fixed pin to the nearest clear track along its edge, and routes its net
again. It moved `pix_in_data[17]` from y = 868.02 to 868.70 um
(edge-pins-1).

The sign-off run (signoff-16, `--record`, at `9b11f4c`) ended:

    SIGNOFF PASS kangaroo_tnr: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock is not applicable there because the run's checkout lay outside
the folder that holds the locked limits; the test command in this checkout
passes the lock beside them. The project's checks on the same database:
FOUR-STATE PASS, the bench (20 runs), the clock report (every figure
within its limit), SCAN PASS through all nine chains (805 to 819 flops on
each `pix_clk` chain, 365 on `pclk`), the derate check, the placed-design
check and the loop report, all passing. signoff-16 wrote the base rows of
`runs/signoff.csv`.

| target | limit | measured | run |
|---|---|---|---|
| pix_clk setup at ss_100C_1v60, func | slack >= 0 at 13.333 ns, 0.4 ns uncertainty, 5% OCV | +0.443 ns | signoff-16 |
| hold at ff_n40C_1v95 | slack >= 0, 50 ps uncertainty | +0.063 ns | signoff-16 |
| shift mode at 50 ns | slack >= 0 | setup +3.31 ns, hold +0.063 ns | signoff-16 |
| placed timing, before the tree | WNS no worse than -0.67 ns | +0.007 ns | place-17 |
| throughput | >= 75 Mpixel/s | 75.002 Mpixel/s | bench `workload`, signoff-16 |
| latency | one value, <= 20 clocks | 16 clocks for every pair | bench, all runs |
| cells | about 36,000 (at most 72,000) | 34,886 synthesized (34,737 without buffers and ties), 557,530 um2 of cells routed | signoff-16 |
| starting utilization | 46% +/- 1 | 46.46% (48.52% placed) | place-17 |
| outline | about 2:1, long side west to east; die at most 6.56e6 um2 | core 3,760.04 x 1,710.88 um (2.2), die 6.55e6 um2 | signoff-16 |
| static IR drop | <= 3% per rail, 5 mW per SRAM | 0.55% (9.97 mV) on VPWR, 0.54% on VGND | signoff-16 |
| DRC, LVS | clean | 0 violations (236 rules), LVS pass | signoff-16 |
| routing | met1 to met5, no violation | 0 router violations, no overflow | route-18, repair-14, signoff-16 |
| antennas | none | none | signoff-16 |
| pix_clk port registers | within 0.5 ns of the mean | 0.354 ns at ss | signoff-16 |
| SRAM clock pins | within 0.50 ns (ss) and 0.165 ns (ff) of their registers | 0.303 ns and 0.120 ns | clock report on edge-pins-1 |
| clock slew at tt | <= 150 ps | 137.6 ps | signoff-16 |
| slew and capacitance | Liberty and SDC limits | none over; worst slew at ss 0.443 ns (an SRAM address pin), worst SRAM output load 20.4 fF of 27.56 | signoff-16 |
| coverage | 90% of lines and branches | 100% and 100% (735 lines, 420 branches) | signoff-16 |
| mutants | 85% and 70% caught | 100% and 100% | signoff-16 |
| motion loops, setup at ss | room for the ECO's selects | +5.56 ns long, +5.83 ns short | loop report on edge-pins-1 |
| power, workload | (recorded) | 120.7 mW | signoff-16 |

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
buffer beside its driver (`runs/eco-layout.rst`).

On the new base, link-38 (the stage of `9b11f4c`) ended its sizing pass
at 247 of 250 cells with 88 pins over 0.5 ns at ss: it had copied the
whole read tree of `apb_prdata[1]`, loaded the address ports' own nets
750 um from their pins, and left six history taps on their flops. The
stage of `7ccf0be` and `576cc19` mends each cause (`runs/eco-layout.rst`,
link-37 to link-40). The figures below come from link-40, that stage on
edge-pins-1's database in the working checkout, and its sign-off run
signoff-e13 (`make eco-signoff ECO_FIRST_STEPS=eco-views
ECO_SIGNOFF_FLAGS=--record` at `576cc19`), which ended:

    SIGNOFF PASS kangaroo_tnr_eco: 30 passed; not applicable: rebuilt, levels, faults, record

| target (ECO revision) | limit | measured | run |
|---|---|---|---|
| pix_clk setup at ss_100C_1v60, func | slack >= 0 | +0.175 ns | signoff-e13 |
| hold at ff_n40C_1v95 | slack >= 0 | +0.062 ns | signoff-e13 |
| shift mode at 50 ns | slack >= 0 | setup +3.28 ns, hold +0.062 ns | signoff-e13 |
| latency | exactly 16 clocks | 16 for every pair | signoff-e13, `make eco-bench` (21 runs) |
| cells added, moved and resized | at most 250 | 233 + 2 + 2 = 237, none removed | link-40, signoff-e13 |
| frozen ports, pins, outline, tree, grid | unchanged but the two new flops | held; no met5 or via4 shape changed, and no signal net is excepted | signoff-e13, `make eco-frozen-report` |
| slew and capacitance | Liberty and SDC limits | none over; worst slew at ss 0.443 ns, a base SRAM address pin | signoff-e13 |
| clock slew at tt | <= 150 ps | 137.4 ps | signoff-e13 |
| pix_clk port registers | within 0.5 ns of the mean | 0.368 ns at ss | signoff-e13 |
| static IR drop | <= 3% per rail | 0.55% (9.98 mV) | signoff-e13 |
| DRC, LVS, antennas | clean | 0 violations (236 rules), LVS pass, none (86 diodes added) | signoff-e13 |
| cells, utilization, power | (recorded) | 51,717 placed at 49.46%, 120.8 mW | signoff-e13 |
| motion loops, setup at ss | (recorded) | +4.64 ns long, +5.82 ns short | loop report on link-40 |

The same run's own checks passed: `make eco-scan-check` (SCAN PASS, 805
to 819 flops on each `pix_clk` chain and 366 on `pclk`), `make
eco-prove-link-off` (35,735 pairs) with its fault run failing as it must
(9 unproven), `make eco-cell-functions` (134 for the knee comparisons, 15
link gating and selects, 4 register, copy and read-back, 13 inverters
around kept nets, 62 buffers and repeaters, 3 timing repair and 2 slew
buffers, 4 for the two base cells resized and moved) and `make
eco-frozen-report` with both fault runs failing. `make eco-image` wrote
the picture above from link-40's database: added cells red, resized
blue, moved green, antenna diodes orange. `make eco-cases-check`, `make eco-bench`, `make eco-faults`,
`make eco-test` and `make eco-prove-loop` with its fault run passed on the
patch of `d13fe03` (section Function); the patch has not changed since.

## Releases

No release has been made since release 1.2. On 2026-12-24 one `make
signoff SIGNOFF_FLAGS=--record ECO_SIGNOFF_FLAGS=--record` in a fresh
clone of `141d750` rebuilt the base to the same final database, byte for
byte, and its sign-off (signoff-17) ended `SIGNOFF PASS kangaroo_tnr: 29
passed` with the lock passing and the base rows of `runs/signoff.csv`
unchanged; its ECO branch was stopped, so it is not a release
(`runs/release.rst`).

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
| `make bench` | Builds the testbench with Verilator and runs its twenty runs |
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
| `make pin-order` | Writes `doc/pin_order.txt` from the final database |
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
