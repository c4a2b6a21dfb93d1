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

The picture shows the cells of the final database (run `repair-7`): the four
history FIFOs in the north macro row, the five ring SRAMs in the south row,
and the logic band between them, coloured by unit where the cell names keep
it (long filter red, short filter blue, merge purple, input green, ring
orange, FIFOs cyan and olive, registers brown). `runs/layout_routed.png`
shows its routing on met1 to met3.

## Status

The RTL was first frozen at `3cc4c4d`. It changed at `d553a18` for finding
13 of the second design review (`doc/design_review.rst`), a FRAME_HEIGHT
register with the handling of missing short rows, and at `541fe92` for
finding 15, a read-ahead fault on short long rows that a directed probe
found. Latency stayed 16 clocks (`doc/interface.rst`). The block now
synthesizes to 31,334 cells, and the floorplan derives a core of 3,760.04
by 1,710.88 um and a die of 3,780.28 by 1,732.64 um (6.55 mm2) at 45.95%.

Neither revision is **signed off**.

### Base revision

Every base figure below comes from one build folder that `make views`
filled from an empty `build/` in a fresh clone of the repository with the
flow and RTL of `68b6d73` (runs place-6, cts-19, route-11;
`runs/route-11.rst`), and that the post-route repair stage of `74acc3a`
then finished (run repair-7, `runs/repair.rst`). `make` runs the same
stages in the same order from an empty `build/`; that whole rebuild was
not run again after the repair stage was added. `signoff run
signoff/kangaroo_tnr.toml --record` ran on that database at `74acc3a`
(signoff-9) and ended `SIGNOFF OPEN kangaroo_tnr (not signed off): 28
passed; open: electrical`. The one open check is a row of
`signoff/pending`: 5 pins over 0.5 ns of slew at ss, all on one net that
the repair's own buffer drives (worst 0.678 ns). The project's checks
passed on the same database: FOUR-STATE PASS, the clock report, SCAN PASS
through all nine chains, the derate check, the placed-design check and the
loop report. The bench passed in the sign-off run's own bench check (16
items). `make signoff` was not run as one command: its base steps ran one
at a time, and its ECO step as described below.

route-11 moved the repairs that route-10 lacked to the tree stage, each at
the cause that signoff-6's reports showed, and left 63 pins over slew on
15 nets and one SRAM read output over its capacitance limit. The
post-route repair stage (`flow/repair.tcl`) now repairs those on the
routed parasitics: it gives the two slow clock nets a repeater, puts a
buffer beside each SRAM read output that carries over 75% of its limit,
runs slew and capacitance repair 10% inside the limits with the smallest
buffers kept out, and routes the 2,240 changed and neighbouring nets again
to no violation.

| target | limit | measured | run |
|---|---|---|---|
| pix_clk setup at ss_100C_1v60, func | slack >= 0 at 13.333 ns, 0.4 ns uncertainty, 5% OCV | +0.341 ns | signoff-9 |
| hold at ff_n40C_1v95 | slack >= 0, 50 ps uncertainty | +0.076 ns | signoff-9 |
| shift mode at 50 ns | slack >= 0 | setup +4.41 ns, hold +0.076 ns | signoff-9 |
| placed timing, before the tree | WNS no worse than -0.67 ns | +0.022 ns | place-6 |
| throughput | >= 75 Mpixel/s | 75.002 Mpixel/s | bench `workload` |
| latency | one value, <= 20 clocks | 16 clocks for every pair | bench, all runs |
| cells | about 36,000 (at most 72,000) | 31,334 synthesized, 46,565 routed | signoff-9 |
| starting utilization | 46% +/- 1 | 45.95% (48.7% routed) | place-6, signoff-9 |
| outline | about 2:1, long side west to east; die at most 6.56e6 um2 | core 3,760.04 x 1,710.88 um (2.2), die 6.55e6 um2 | signoff-9 |
| static IR drop | <= 3% per rail, 5 mW per SRAM | 0.55% (9.8 mV) | signoff-9 |
| DRC, LVS | clean | 0 violations, LVS pass | signoff-9 |
| routing | met1 to met5, no violation | 0 router violations, no overflow | route-11, repair-7, signoff-9 |
| antennas | none | none | signoff-9 |
| pix_clk port registers | within 0.5 ns of the mean | 0.271 ns | signoff-9 |
| SRAM clock pins | within 0.50 ns (ss) and 0.165 ns (ff) of their registers | 0.319 ns and 0.089 ns | clock report on repair-7 |
| clock slew at tt | <= 150 ps | 138.2 ps | signoff-9 |
| slew and capacitance | Liberty and SDC limits | 5 pins over slew at ss on one net (0.678 ns), none over capacitance | signoff-9, open |
| motion loops, setup at ss | room for the ECO's selects | +6.19 ns long, +6.35 ns short | loop report on repair-7 |
| coverage | 90% of lines and branches | 100% and 100% | signoff-9 |
| mutants | 85% and 70% caught | 100% and 100% | signoff-9 |
| power, workload | (recorded) | 117.4 mW, 82.5 mW of it in the SRAMs | signoff-9 |

Figures of paths through an SRAM rest on its typical-only Liberty, derated
by 2.30 late and 0.42 early (specification, section SRAM timing), and are
estimates.

Closed: the specification and interface, the reference model and its
cases, the RTL apart from the two listed misses below, the testbench with
its twelve runs, coverage and mutants, the motion loop, prefetch FIFO and
clock gate proofs, the four-state reset check, the SRAM derate check, the
clock report, the constraints, the flow to GDS that `make` runs, the
ECO revision's function, and the integration notes
(`doc/integration.rst`). Open: the three rows of `signoff/pending` (the
base's slew on one net, the ECO revision's slew and its met5 changes), the
listed misses, and the sign-off of both revisions.

Two cases that the RTL gets wrong remain open as listed misses (findings
16 and 17). Both need rows of a wrong length, which set STATUS bit 5.
`make cases` writes them to `tests/misses/`, which `make bench` and the
sign-off bench leave out. `make bench-misses` passes while each still fails
within the merged pairs that its `miss.txt` names, and fails once a miss
starts to pass. With `--seed 2`, the mutant draw leaves `u_filter_short`'s
clock gate enable `valid[10]` stuck at 1 alive. The sign-off command does
not prove clock gates, so it stays a survivor there (the bar holds), and
`make prove-gate` proves that it changes no output of the merge or the
short write-back FIFO, the only readers of the filter. The proof fails with
the term stuck at 0 and with free data in valid cycles.

### ECO revision

The ECO revision (the cross-exposure motion link on CONTROL bit 1) is a
patch in `eco/` that `make eco-tree` applies to a copy of the tree. Its
function is closed: `make eco-bench` passes its 13 runs with latency 16
for every pair, `make eco-faults` catches all ten planted link faults,
`make eco-prove-loop` proves the patched loop and fails with a select on
the wrong lane, and the revision's sign-off configuration passed lock,
design, bench, coverage and mutants on the patched tree.

Its layout stage, `make eco-layout`, takes over the base's own select
nets with the link selects (`eco/eco_cones.py --rectify`), so that the
loop's second table select and state registers need no copy, and compares
the knee in carry-save form with a carry-select sign. Base nets that the
new gates load get a buffer beside their driver when they run over 500 um
(with a second one halfway past 800 um) or when their slew at ss is over
0.45 ns on placement estimates, slowest first as far as the cell limit
allows. Obstructions cover met5's free space while the changed nets are
routed, and three antenna rounds follow the route. On repair-7's database
(run link-20 at `e1cef07`, `runs/eco-layout.rst`) the patch is 168 cells
and two flops. The stage added 236 cells, resized 2 and moved 2 (240
against the 250 allowed; none removed), took up 3,673 nets and routed them
to no violation and no antenna net, with 93 diodes, which sign-off does not
count as cells. Its views were written by `make eco-views`.

`signoff run signoff/kangaroo_tnr_eco.toml --record` on that database
(signoff-e3) ended `SIGNOFF OPEN kangaroo_tnr_eco (not signed off): 28
passed; open: frozen, electrical`. Its equivalence check proved the routed
ECO netlist against the resynthesized patched RTL, and setup at ss
(+0.031 ns), hold at ff (+0.062 ns), shift (+4.315 ns), the clocks
(138.3 ps at tt), the antennas, DRC, LVS, IR drop (0.55%) and its goals
(240 cells changed, latency 16) passed. Two rows of `signoff/pending`
stay open. Slew at ss is over 0.5 ns at 156 pins (455 in signoff-e1, worst
0.887 ns): base nets around the change that were routed again and came out
longer, nets of new gates, and 21 base nets whose new loads the cell limit
left no room to buffer. Six nets changed on met5 and via4 (twelve in
signoff-e1): the router took the via off one kept net while it cleared
violations beside it, and put new vias on base nets that it routed again,
although obstructions covered met5's free space.

On the same database `make eco-scan-check` passed through all nine
chains, the new flops in a `pix_clk` chain of 745 and the `pclk` chain of
366. With the link held off, its routed netlist is proved equal to the
base's final netlist (`make eco-prove-link-off`, PASS, 32,183 pairs), and
the proof fails with the link held on (9 pairs unproven,
`make eco-prove-link-off-fault`). The loop report gives the long filter's
motion loop +4.99 ns and the short filter's +6.29 ns at ss. `make
eco-bench` passed its 13 runs on the patched RTL, with latency 16 for
every pair.

## Release 1.0

Release 1.0 is the commit that this README comes with. Neither revision is
signed off. The base revision's sign-off on repair-7's database
(signoff-9) reads `SIGNOFF OPEN`, with slew at 5 pins on one net open in
`signoff/pending`. The ECO revision is laid out on that database (link-20)
and has its views, and its sign-off run (signoff-e3) reads `SIGNOFF OPEN`,
with slew at 156 pins and six nets changed on met5 open in
`signoff/pending`. The base revision's views, the integration notes
(`doc/integration.rst`) and the pin order file (`doc/pin_order.txt`,
written by `make pin-order`) come from repair-7's database, and the ECO
revision's views from link-20's.

`make signoff` from a clean checkout with an empty `build/` rebuilds the
base to GDS, runs the sign-off command and the project's checks on it, and
then lays out and signs off the ECO revision on that database
(`make eco-signoff`). In this release its steps ran one at a time: `make
views` filled an empty `build/` in a fresh clone up to route-11 (place-6 to
route-11, at `68b6d73`), and the post-route repair stage (repair-7), the
base's sign-off record run and checks followed in the same build folder.
link-20, its views, the ECO sign-off record run and the revision's checks
ran in a second clone at `e1cef07` on a copy of repair-7's database. The
figures above are from those runs.

## Using the repository

| command | what it does |
|---|---|
| `make test` | The test command: `signoff run signoff/kangaroo_tnr.toml --only lock,design,bench,coverage,mutants` |
| `make bench` | Builds the testbench with Verilator and runs its twelve runs |
| `make cases` | Rebuilds the C++ reference model and regenerates `tests/cases/` and the listed misses in `tests/misses/` |
| `make bench-misses` | Runs the listed misses and passes only while each still fails where its `miss.txt` says |
| `make prove-loop` | Proves the restructured motion loop equal to the loop as first written |
| `make prove-fifo` | Proves that a prefetch FIFO never holds more than 512 words |
| `make prove-gate` | Proves the short filter's clock gate enable term unobservable when stuck open |
| `make four-state` | Four-state reset check of the RTL in Icarus |
| `make place` | Synthesis, scan flops, floorplan, power grid, placement with timing repair and scan stitching, into `build/flow/` |
| `make check-placed` | Holds the placed design to the floorplan and scan targets |
| `make check-early` | `signoff run --early` on the placed database |
| `make scan-check` | Shifts a pattern through all nine scan chains of the netlist |
| `make derate-check` | Holds the SRAM derates of the constraints to the kit's corner ratios |
| `make route`, `make repair`, `make views` | The clock tree, global and detailed routing, the post-route repair of slew and capacitance, then GDS, LEF, Liberty and SPEF at three corners, netlist and SDC |
| `make pin-order` | Writes `doc/pin_order.txt` from the final database |
| `make clock-report`, `make loop-report` | Clock arrival figures and the motion loops' worst paths on the final database |
| `make signoff` | Every stage to GDS, `signoff run` on the final database and the project's own checks (`SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`) |
| `make eco-tree`, `make eco-bench`, `make eco-prove-loop` | Applies the ECO patch to a copy in `build/eco/tree`, runs the base runs and `motion_link` on it, and proves its loop |
| `make eco-layout`, `make eco-views`, `make eco-signoff` | Lays the ECO revision out on the base's final database, writes its views, and signs it off with its own checks |

`.ci/run` runs the cases check, the loop, FIFO and clock gate proofs, the derate check, the test
command, the flow through placement and the two placed-design checks. Make `build/` a link to a
folder outside the checkout before a long run.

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
| `tests/` | Generated cases (`cases/`, `eco_cases/`), the listed misses (`misses/`), the four-state check and the scan bench |
| `formal/` | The motion loop, prefetch FIFO and clock gate proofs |
| `eco/` | The ECO revision's patch, its layout stage and its make targets |
| `constraints/` | The SDC files by mode |
| `flow/` | The block's Tcl flow, driven by `flow/flow.mk` |
| `scripts/` | The project's own checks and the layout picture |
| `signoff/` | The sign-off configuration, the locked limits and the open items (`pending`) |
| `runs/` | The table of runs, run records, pictures and report excerpts |
