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

![Placed layout](runs/layout_placed.png)

The picture shows the placed block (run `place-2`): the four history FIFOs in
the north macro row, the five ring SRAMs in the south row, and the logic band
between them, coloured by unit where the cell names keep it (long filter red,
short filter blue, merge purple, input green, ring orange, FIFOs cyan and
olive, registers brown).

## Status

The RTL is frozen at commit `3cc4c4d`: window width 7, latency 16 clocks
(stated in `doc/interface.rst`), 30,107 cells at synthesis, core 3,760.04 by
1,702.72 um and die 3,780.28 by 1,724.48 um at 46.00% starting utilization.
Since then an RTL change needs a reason from a report, a review or a failing
test, written in its commit.

The block is **not signed off**. The first whole sign-off run (`signoff-1`:
`signoff run signoff/kangaroo_tnr.toml` on the database of run `route-2`, the
first routed one, built from the frozen RTL) ended in SIGNOFF FAIL with
five checks open, each listed with its figure in `signoff/pending`. Every other check passed, DRC and LVS
included. The flow scripts of that run were committed in `df48020` together
with the first changes aimed at its open items, whose run had not finished at
that commit; `runs/route-2.rst` records the run and the planned fixes. The
A second whole sign-off (`signoff-2`, on the database of run `route-3`, built
by the committed flow with the rebuilt SRAM clock tree) also failed: setup
+0.377 ns at ss, but hold -0.005 ns at ff on one endpoint, 211 slew misses,
pix_clk port registers up to 0.559 ns from the mean (limit 0.5), 6 antenna
nets and the record. Capacitance is clean there. `signoff/pending` and the
path excerpts in `runs/` follow signoff-2; the table below gives signoff-1.
The repair stage on extracted parasitics (`make eco`) was stopped before its
route finished and is not in either run. The
placement figures come from run `place-2`, which `.ci/run` repeated on a
clean checkout of `1399bf0` with the same figures (11 minutes for the whole
CI script).

| target | limit | measured | run |
|---|---|---|---|
| pix_clk setup at ss_100C_1v60, func | slack >= 0 at 13.333 ns, 0.4 ns uncertainty, 5% OCV | +0.481 ns | signoff-1 |
| hold at ff_n40C_1v95 | slack >= 0, 50 ps uncertainty | +0.017 ns | signoff-1 |
| shift mode at 50 ns | slack >= 0 | setup +3.83 ns, hold +0.017 ns | signoff-1 |
| placed timing, before the tree | WNS no worse than -0.67 ns | +0.160 ns | place-2, repeated by `.ci/run` at `1399bf0` |
| throughput | >= 75 Mpixel/s | 75.002 Mpixel/s | bench `workload` |
| latency | one value, <= 20 clocks | 16 clocks for every pair | bench, all runs |
| cells | about 36,000 (at most 72,000) | 30,098 synthesized, 45,711 placed | signoff-1 |
| starting utilization | 46% +/- 1 | 46.00% (48.2% routed) | place-2, signoff-1 |
| outline | about 2:1, long side west to east | core 3,760.04 x 1,702.72 um (2.2) | place-2 |
| static IR drop | <= 3% per rail, 5 mW per SRAM | 0.54% (9.6 mV) | signoff-1 |
| DRC, LVS | clean | 0 violations, LVS pass | signoff-1 |
| routing | met1 to met5, no violation | 0 router violations, no overflow | signoff-1 |
| antennas | none | 1 net (SRAM clock pin) | signoff-1, open |
| clock slew at tt | <= 150 ps | 703 ps, 64 of 6,035 pins | signoff-1, open |
| slew and capacitance | Liberty and SDC limits | 549 pins over slew at ss (SRAM clock pins up to 1.98 ns), 9 SRAM dout1 pins over capacitance | signoff-1, open |
| coverage | 90% of lines and branches | 100% and 100% | signoff-1 |
| mutants | 85% and 70% caught | 100% and 100% | signoff-1 |
| power, workload | (recorded) | 113 mW, 82.5 mW of it in the SRAMs | signoff-1 |

Figures that rest on the SRAM's typical-only Liberty (its paths at ss and ff,
with a 10% derate) are estimates.

Closed: the specification and interface, the reference model and its cases,
the RTL, the testbench with its twelve runs, coverage and mutants, the motion
loop proof, the four-state reset check, the scan shift check (SCAN PASS on the
routed database of run route-2, nine chains of 354 to 712 flops), the constraints, the flow to GDS, and the first whole
sign-off run. Open: the items in `signoff/pending`.

## Using the repository

| command | what it does |
|---|---|
| `make test` | The test command: `signoff run signoff/kangaroo_tnr.toml --only lock,design,bench,coverage,mutants` |
| `make bench` | Builds the testbench with Verilator and runs its twelve runs |
| `make cases` | Rebuilds the C++ reference model and regenerates `tests/cases/` |
| `make prove-loop` | Proves the restructured motion loop equal to the loop as first written |
| `make four-state` | Four-state reset check of the RTL in Icarus |
| `make place` | Synthesis, scan flops, floorplan, power grid, placement with timing repair and scan stitching, into `build/flow/` |
| `make check-placed` | Holds the placed design to the floorplan and scan targets |
| `make check-early` | `signoff run --early` on the placed database |
| `make scan-check` | Shifts a pattern through all nine scan chains of the netlist |

`.ci/run` runs the cases check, the loop proof, the test command, the flow
through placement and the two placed-design checks. Make `build/` a link to a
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
| `tests/` | Generated cases, the four-state check and the scan bench |
| `formal/` | The motion loop proof |
| `constraints/` | The SDC files by mode |
| `flow/` | The block's Tcl flow, driven by `flow/flow.mk` |
| `scripts/` | The project's own checks and the layout picture |
| `signoff/` | The sign-off configuration, the locked limits and the open items (`pending`) |
| `runs/` | The table of runs, run records, pictures and report excerpts |
