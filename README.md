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

The picture shows the placed block (run `place-3`): the four history FIFOs in
the north macro row, the five ring SRAMs in the south row, and the logic band
between them, coloured by unit where the cell names keep it (long filter red,
short filter blue, merge purple, input green, ring orange, FIFOs cyan and
olive, registers brown).

## Status

The RTL was first frozen at `3cc4c4d` and changed once since, at `d553a18`,
for finding 13 of a second design review (`doc/design_review.rst`): a
FRAME_HEIGHT register with the handling of missing short rows. The same
commit raised the SRAM derates to the kit's corner ratios (finding 14).
Latency stayed 16 clocks (`doc/interface.rst`). The block now synthesizes to
31,201 cells, and the floorplan derives a core of 3,760.04 by 1,710.88 um
and a die of 3,780.28 by 1,732.64 um at 45.96%.

The block is **not signed off**. The latest whole sign-off, `signoff-4`,
ran `signoff run signoff/kangaroo_tnr.toml --record` on the final database
of run `route-4` (this RTL and the flow of `71fb9ac`, finished without the
eco stage, whose two attempts did not converge; `make` would run that
stage). It passed 27 checks, DRC, LVS, equivalence, setup, hold, port skew
and antennas included, wrote `runs/signoff.csv`, and left two checks open:
588 pins over 0.5 ns of slew at ss (diodes on nets repaired before antenna
repair, clock leaf inputs, SRAM address pins) and 37 register clock pins
over 150 ps at tt. `signoff/pending` lists them with their causes, and
`runs/route-4.rst` records the runs. `signoff-3`, the same database signed
off from a folder of its own, gave the same figures.

| target | limit | measured | run |
|---|---|---|---|
| pix_clk setup at ss_100C_1v60, func | slack >= 0 at 13.333 ns, 0.4 ns uncertainty, 5% OCV | +0.188 ns | signoff-4 |
| hold at ff_n40C_1v95 | slack >= 0, 50 ps uncertainty | +0.066 ns | signoff-4 |
| shift mode at 50 ns | slack >= 0 | setup +3.31 ns, hold +0.066 ns | signoff-4 |
| placed timing, before the tree | WNS no worse than -0.67 ns | +0.433 ns | place-3, repeated by `.ci/run` at `71fb9ac` |
| throughput | >= 75 Mpixel/s | 75.002 Mpixel/s | bench `workload` |
| latency | one value, <= 20 clocks | 16 clocks for every pair | bench, all runs |
| cells | about 36,000 (at most 72,000) | 31,201 synthesized, 47,101 routed | place-3, signoff-4 |
| starting utilization | 46% +/- 1 | 45.96% (48.3% routed) | place-3, signoff-4 |
| outline | about 2:1, long side west to east | core 3,760.04 x 1,710.88 um (2.2) | place-3 |
| static IR drop | <= 3% per rail, 5 mW per SRAM | 0.54% (9.7 mV) | signoff-4 |
| DRC, LVS | clean | 0 violations, LVS pass | signoff-4 |
| routing | met1 to met5, no violation | 0 router violations, no overflow | signoff-4 |
| antennas | none | 0 nets | signoff-4 |
| pix_clk port registers | within 0.5 ns of the mean | 0.452 ns | signoff-4 |
| clock slew at tt | <= 150 ps | 430 ps, 37 of 6,262 pins | signoff-4, open |
| slew and capacitance | Liberty and SDC limits | 588 pins over slew at ss, capacitance clean | signoff-4, open |
| coverage | 90% of lines and branches | 100% and 100% | signoff-4 |
| mutants | 85% and 70% caught | 100% and 100% | signoff-4 |
| power, workload | (recorded) | 115.5 mW, 82.5 mW of it in the SRAMs | signoff-4 |

Figures of paths through an SRAM rest on its typical-only Liberty, derated
by 2.30 late and 0.42 early (specification, section SRAM timing), and are
estimates.

Closed: the specification and interface, the reference model and its
cases, the RTL, the testbench with its twelve runs, coverage and mutants,
the motion loop proof, the four-state reset check, the SRAM derate check,
the scan shift check (SCAN PASS on route-4's final database, nine chains of
365 to 748 flops), the constraints, and the flow to GDS. Open: the items
in `signoff/pending`.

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
| `make derate-check` | Holds the SRAM derates of the constraints to the kit's corner ratios |

`.ci/run` runs the cases check, the loop proof, the derate check, the test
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
| `tests/` | Generated cases, the four-state check and the scan bench |
| `formal/` | The motion loop proof |
| `constraints/` | The SDC files by mode |
| `flow/` | The block's Tcl flow, driven by `flow/flow.mk` |
| `scripts/` | The project's own checks and the layout picture |
| `signoff/` | The sign-off configuration, the locked limits and the open items (`pending`) |
| `runs/` | The table of runs, run records, pictures and report excerpts |
