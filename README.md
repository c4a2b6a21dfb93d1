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

The picture shows the cells of the final database (run `repair-10`, and
written again to the byte from repair-12 in release 1.2's run): the four
history FIFOs in the north macro row, the five ring SRAMs in the south row,
and the logic band between them, coloured by unit where the cell names keep
it (long filter red, short filter blue, merge purple, input green, ring
orange, FIFOs cyan and olive, registers brown). `runs/layout_routed.png`
shows its routing on met1 to met3.

## Status

Release 1.2 is commit `60ba11a`, and it is the **signed-off release** of
both revisions: one `make signoff SIGNOFF_FLAGS=--record
ECO_SIGNOFF_FLAGS=--record` at that commit, from a fresh clone with
`build/` linked to an empty folder, ended `SIGNOFF PASS kangaroo_tnr`
(signoff-14) and `SIGNOFF PASS kangaroo_tnr_eco` (signoff-e12 on link-36)
(section Releases, `runs/release.rst`). It stays buildable at its commit.
Its figures are in the two sections after the next.

After release 1.2 the RTL changed for the row reorder alone, for two cases
that the interface specifies and the reorder got wrong (findings 16 and 17
of `doc/design_review.rst`, rows of a wrong length at stagger 1). The RTL
was first frozen at `3cc4c4d`, and changed before at `d553a18` (finding
13, a FRAME_HEIGHT register and missing short rows) and `541fe92` (finding
15). Latency stays 16 clocks (`doc/interface.rst`). Release 2.0 is to sign
off both revisions on the new RTL. At this commit:

- **Closed on the new RTL:** the specification's and interface's text, the
  reorder RTL, the model's cases, the testbench (15 runs) and the test
  command (coverage and mutants), the reorder, four-state, clock gate,
  FIFO and motion loop proofs, and the ECO revision's function (its bench,
  faults and loop proof), with the results in the table below.
- **Open on the new RTL:** the base layout, which has reached the post-route repair of route-17 (from place-16 and cts-27)
  (section Row reorder change, `runs/reorder.rst`), and its sign-off; the
  ECO revision's layout on the new base and its sign-off, with its picture
  (`make eco-image`, not yet run on an ECO database of the new RTL); and
  release 2.0's run from an empty build folder. Until then, the views,
  `doc/pin_order.txt`, the two pictures, `doc/integration.rst` and the
  specification's unit placement table are those of release 1.2's
  databases.

### Row reorder change

The reorder now keeps the first group of every ring slot (words 0 to 2,
pairs 0 to 3) in flops beside the SRAM, so a short row starts without any
read ahead, however short the rows before it, and the SRAM read port goes
to the buffer of the row that starts next except in the clocks where the
current row takes a pair. The zero words that complete a long row's last
group are kept for each slot and written by that slot's SRAM whenever the
packer leaves it free, and reads wait behind them. The specification's
section Ring writes and read-ahead gives the rules and the figures that
chose this over a third read buffer: 582 flops and 3,007 cells more in the
unit (5,739 cells synthesized alone), 477 SRAM reads per 640-pair short row,
and +1.32 ns and +2.30 ns on the ring's read issue and capture paths at
placement (place-16), against a third buffer that cannot serve short rows
starting two to four clocks apart. The block synthesizes to 34,285 cells.
The floorplan keeps the released outline, a core of 3,760.04 by 1,710.88 um
and a die of 3,780.28 by 1,732.64 um, now at 46.42%.

Before the RTL was committed, its text in the specification was reviewed
against the interface by a reviewer with no part in it (findings 18 to
21). Two findings were text that did not say what the buffer does on a
frame start and on a long row that rewrites the next row's slot, and were
fixed in the text. Two were gaps between the interface and the reference
model, and the interface now reads as the model does: a long row cut by a
start beat counts its gap from the clock before that beat, and a short row
that breaks the read-ahead limit gives up its slot to every later short row
until a long row writes it again (section Gaps and row lengths).

With `--seed 2`, the mutant draw leaves `u_filter_short`'s clock gate
enable `valid[10]` stuck at 1 alive. The sign-off command does not prove
clock gates, so it stays a survivor there (the bar holds), and `make
prove-gate` proves that it changes no output of the merge or the short
write-back FIFO, the only readers of the filter. The proof fails with the
term stuck at 0 and with free data in valid cycles.

A draw of release 1.0's RTL left `u_reorder.current_is_b` without its reset
alive, and `make prove-reorder` then found a specified long pair that the
reorder got wrong with that reset removed. In the new reorder the reset no
longer matters: the frame start that comes before every short row empties
the next row's buffer, and that buffer reads first outside the current
row's pairs. `make prove-reorder` now runs the pixel input and the reorder
as written beside the same pair with that reset removed, the select kept at
1, and searches 16 clocks from reset for a long pair that the interface
specifies, the original gives and the copy does not. It finds none (PASS,
353 s). With `REORDER_FAULT=priority` the copy also lets the current buffer
read first in every clock, as release 1.2 did, and the search must find a
witness, which it does at clock 16 (a long row of five beats, two idle
clocks and a short row whose pair 4 the copy gives as 0; 283 s). The search
space is cut to eight words per SRAM, the first two groups, which is as far
as a witness within 16 clocks reaches. The `pix_reset` run ends with two
more pixel resets, each followed by a long row of five beats and a short row
that reads its words 3 to 5, with other pixels after the second.

The new RTL was checked as follows, each at commit `caf7ddc` or later
with the same RTL:

| check | result |
|---|---|
| `make cases-check` | the 15 committed cases match the model |
| `make bench` | 15 of 15 runs pass, latency 16 for every pair, 75.002 Mpixel/s in `workload`, 8.4 s of 40 |
| release 1.2's reorder on the same bench | fails `read_ahead_late` at pair 842, `zero_words_lost` at 777 and `read_ahead_sweep` at 61 |
| `make test` (twelve sign-off runs) | lock, design, bench, coverage and mutants pass: 100% of 734 lines and 418 branches; mutants 30 of 30 and 20 of 20 caught |
| `make prove-reorder`, fault run | PASS, no witness within 16 clocks (353 s); `REORDER_FAULT=priority` fails with a witness, as it must |
| `make four-state`, `make prove-gate`, `make prove-fifo`, `make prove-loop` | FOUR-STATE PASS; PASS; PASS; PASS |
| `make eco-cases-check`, `make eco-bench` | pass; 16 of 16 runs pass (the fifteen base runs and `motion_link`), latency 16 |
| `make eco-faults` | 10 of 10 planted link faults caught by `motion_link` |
| ECO test command (`make eco-test`'s runs, twelve) | lock, design, bench, coverage and mutants pass: 100% of 740 lines and 426 branches; mutants 30 of 30 and 20 of 20 caught |
| `make eco-prove-loop`, fault run | PASS; fails on the planted fault, as it must |

`make bench` runs fifteen runs, but the sign-off command's bench takes at
most twelve, so `design.json` lists the twelve of release 1.2 without
`slots` and with `read_ahead_sweep`, which covers all five slots at stagger
1, 2 and 4 (`gaps` covers stagger 0). `read_ahead_late` and
`zero_words_lost`, the cases of findings 16 and 17, run in `make bench`
only. An earlier draw on the new RTL left two mutants of the pending zero
words alive, a cancel of word 5 on the wrong address and buffer B's wait on
the second word of a far record inverted. `read_ahead_sweep` now ends with
long rows of one slot back to back that catch both. The ECO revision's
list drew the same two survivors while it left `read_ahead_sweep` out, so
it now takes `read_ahead_sweep` in the place of `gaps`, whose stagger 0
rows the sweep also runs.

The first draw on the new RTL could not run at all: the RTL as Yosys reads
it failed every bench run, since Yosys took an index scaled by a product
(`port_address[1:0] * 32`) narrower than Verilator did, and dropped writes
to words 1 and 2 of the first group. The slot selects are now case
statements, and a one-off simulation of the reorder against its Yosys
reading, outside the repository, gave no difference in 200,000 random
clocks. The runs place-12 and place-13 were
laid out from the misread netlist and are void.

The base layout of the new RTL restarted at synthesis on release 1.2's
floorplan and pin order (`runs/reorder.rst`). Three changes came from its
reports. The floorplan had sized the core from the netlist and would have
grown it by 19 um, so the core height is now held at the released outline.
The 481 first-group cells first sat below the ring beside the SRAM write
pins, where placement's global route overflowed 53 times (place-14), so
global placement runs in routability mode as well. Their 480 outputs then
overflowed the 60 um channel between ring slots 1 and 2 in the route
stage's global route (route-16), so the flops now take each word from the
packer, and they sit in the logic band with the unpack (place-16):

| figure at placement, ss | release 1.2 (place-11) | new RTL (place-16) |
|---|---|---|
| setup WNS, before the tree | +0.022 ns | +0.182 ns |
| starting utilization | 45.95% | 46.42% |
| global route overflow | none | none (11.62% usage) |
| ring read issue, capture, long pair | +1.611, +1.943, +4.191 ns | +1.324, +2.298, +3.825 ns |

place-16 holds 47,232 cells at 48.38% and +0.087 ns of hold at ff before
the tree.

The tree stage on place-16 (cts-27) repaired to +0.364 ns setup at ss and
+0.097 ns hold at ff, and the route stage's global route found no overflow.
Detailed routing (route-17) ended with no router violation. On its own
extraction it has +0.344 ns setup at ss, but hold at -0.072 ns at ss and
-0.042 ns at ff and 133 pins over slew, against +0.287 ns, +0.075 ns and 63
pins in release 1.2's route-14. The post-route repair's first pass mended
them before its route (+0.207 ns setup, +0.073 ns and +0.021 ns hold, 10
slew pins on estimates). On that pass's own extraction the block had
+0.319 ns setup, +0.049 ns hold at ff and 13 slew pins, and on the second
pass's +0.302 ns setup, -0.026 ns hold at ff and 8 slew pins; the third
pass was routing at this commit. The post-route repair, the views and the base's sign-off had not finished, so the base
table above is release 1.2's, and no sign-off figure of the new RTL's base
is claimed here.

### Base revision, release 1.2

Every figure below comes from one `make signoff` at `0097ff1`, run in a
fresh clone of the repository with `build/` linked to an empty folder
(`runs/release.rst`), and release 1.2's run at `60ba11a` repeated each of
them (place-11 to repair-12, signoff-14: the same stage lines, a final DEF,
netlist and abstract equal to the byte to those that `make finish` rebuilt
at `25dafa3`, and the base rows of `runs/signoff.csv` unchanged). It built synthesis to detailed routing (place-9,
cts-21, route-13), the three passes of the post-route repair (repair-10)
and the views, and then ran the base's sign-off and checks beside the ECO
revision's layout and sign-off. Every stage repeated the runs of the
earlier release tries to the figure (place-7 to repair-9), and the base's
sign-off run (signoff-13, `--record`) wrote `runs/signoff.csv`'s base
rows without a change from signoff-12:

    SIGNOFF PASS kangaroo_tnr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's checks passed on the same database in the same run:
FOUR-STATE PASS, the bench (12 runs), the clock report, SCAN PASS through
all nine chains, the derate check, the placed-design check and the loop
report.

route-11 moved the repairs that route-10 lacked to the tree stage, each at
the cause that signoff-6's reports showed, and left 63 pins over slew on
15 nets and one SRAM read output over its capacitance limit. The
post-route repair stage (`flow/repair.tcl`) repairs those on the routed
parasitics: it gives the two slow clock nets a repeater, puts a buffer
beside each SRAM read output that carries over 75% of its limit, runs slew
and capacitance repair 10% inside the limits with the smallest buffers kept
out, and routes the 2,240 changed and neighbouring nets again to no
violation. Its second pass, on the first pass's own extraction, mends the
one net that the first pass sized on wire-load estimates (6 cells changed,
65 nets routed again), and its third found nothing to repair.

| target | limit | measured | run |
|---|---|---|---|
| pix_clk setup at ss_100C_1v60, func | slack >= 0 at 13.333 ns, 0.4 ns uncertainty, 5% OCV | +0.341 ns | signoff-13 |
| hold at ff_n40C_1v95 | slack >= 0, 50 ps uncertainty | +0.076 ns | signoff-13 |
| shift mode at 50 ns | slack >= 0 | setup +4.41 ns, hold +0.076 ns | signoff-13 |
| placed timing, before the tree | WNS no worse than -0.67 ns | +0.022 ns | place-9 |
| throughput | >= 75 Mpixel/s | 75.002 Mpixel/s | bench `workload` |
| latency | one value, <= 20 clocks | 16 clocks for every pair | bench, all runs |
| cells | about 36,000 (at most 72,000) | 31,334 synthesized, 46,568 routed | signoff-13 |
| starting utilization | 46% +/- 1 | 45.95% (48.7% routed) | place-9, signoff-13 |
| outline | about 2:1, long side west to east; die at most 6.56e6 um2 | core 3,760.04 x 1,710.88 um (2.2), die 6.55e6 um2 | signoff-13 |
| static IR drop | <= 3% per rail, 5 mW per SRAM | 0.55% (9.8 mV) | signoff-13 |
| DRC, LVS | clean | 0 violations, LVS pass | signoff-13 |
| routing | met1 to met5, no violation | 0 router violations, no overflow | route-13, repair-10, signoff-13 |
| antennas | none | none | signoff-13 |
| pix_clk port registers | within 0.5 ns of the mean | 0.271 ns | signoff-13 |
| SRAM clock pins | within 0.50 ns (ss) and 0.165 ns (ff) of their registers | 0.319 ns and 0.089 ns | clock report on repair-10 |
| clock slew at tt | <= 150 ps | 138.0 ps | signoff-13 |
| slew and capacitance | Liberty and SDC limits | none over slew, none over capacitance | signoff-13 |
| motion loops, setup at ss | room for the ECO's selects | +6.19 ns long, +6.35 ns short | loop report on repair-10 |
| coverage | 90% of lines and branches | 100% and 100% | signoff-13 |
| mutants | 85% and 70% caught | 100% and 100% | signoff-13 |
| power, workload | (recorded) | 117.4 mW, 82.5 mW of it in the SRAMs | signoff-13 |

Figures of paths through an SRAM rest on its typical-only Liberty, derated
by 2.30 late and 0.42 early (specification, section SRAM timing), and are
estimates.

At release 1.2 everything of the base revision was closed but two cases
that the RTL got wrong, kept then as listed misses (findings 16 and 17).
The row reorder change above closes them.

### ECO revision, release 1.2

The ECO revision (the cross-exposure motion link on CONTROL bit 1) is a
patch in `eco/` that `make eco-tree` applies to a copy of the tree. Its
function is closed: `make eco-bench` passes its 13 runs with latency 16
for every pair, `make eco-faults` catches all ten planted link faults,
`make eco-prove-loop` proves the patched loop and fails with a select on
the wrong lane, and the revision's sign-off configuration passed lock,
design, bench, coverage and mutants on the patched tree.

Its layout stage, `make eco-layout`, lays the revision out on the base's
final database. The link selects take over the base's own select nets
(`eco/eco_cones.py --rectify`), so that the loop's second table select and
state registers need no copy, and the knee is compared in carry-save form
with a carry-select sign. The comparison is placed by the difference delay
taps of its bits. The knee bits from `u_config` and the history taps, which
lie 150 to 390 um from the difference taps, are left out of its place and
give their new loads a buffer beside their register, so that every long
wire of the change is a new net, sized for free. The short filter's state,
1.2 mm away, has a buffer and a repeater a bit. A new flop goes with its
load logic beside the register of its clock and reset nearest where that
logic's inputs come from: the `cfg_link` flop and its load mux sit by
`u_status.flags[4]`, beside the load strobe and the `control_link` flop,
and a buffer beside them and a repeater halfway drive its loads in the
long filter, 1,018 um away. Base nets still over 0.45 ns on placement
estimates get a buffer as the cell limit allows. Every new cell is then
sized for slew, each driver with the loads that grew, against 0.4 ns at ss
on placement estimates, and legalized before the one route, with met5 and
via4 held by obstructions; three antenna rounds follow. A sizing pass
(`eco/eco_resize.tcl`) then reads the laid-out database with its own
extraction and takes only sizes that fit on a cell's own sites, with the
cell's new drivers where they need it, so that no cell moves after the
route (`runs/eco-layout.rst`, link-35).

Every figure below comes from release 1.2's run at `60ba11a`: its layout
link-36 and its sign-off run signoff-e12. link-36 is the committed layout
stage on the base database of the same run; its log lines, final DEF and
netlist are those of link-35 (the trial of the evening before, on the
base that `make finish` rebuilt at `25dafa3`) to the byte. It took 244 of
the 250 cells (240 added, 2 resized, 2 moved, none removed) and routed to
no violation and no antenna net with 110 diodes. `make eco-cell-functions`
gives them by function: 138 for the two knee comparisons, 14 for the link
gating and selects, 4 for the register and its copy, 13 inverters around
the nets that the selects take over, 64 buffers and repeaters, 7 timing
repair buffers and 4 base cells. The trial's first sign-off run
(signoff-e10) failed only on the pending slew row, since nothing was left
under it, and the row went at `abaa6b3`. `signoff run
signoff/kangaroo_tnr_eco.toml --record` in the release run (signoff-e12)
ended as signoff-e11 had on link-35, and left the ECO rows of
`runs/signoff.csv` unchanged:

    SIGNOFF PASS kangaroo_tnr_eco: 30 passed; not applicable: rebuilt, levels, faults, record

| target (ECO revision) | limit | measured | run |
|---|---|---|---|
| pix_clk setup at ss_100C_1v60, func | slack >= 0 | +0.123 ns (+0.111 ns in signoff-e8) | signoff-e12 |
| hold at ff_n40C_1v95 | slack >= 0 | +0.074 ns | signoff-e12 |
| shift mode at 50 ns | slack >= 0 | setup +4.35 ns, hold +0.074 ns | signoff-e12 |
| latency | exactly 16 clocks | 16 for every pair | signoff-e12, `make eco-bench` |
| cells added, moved and resized | at most 250 | 240 + 2 + 2 = 244, none removed | link-36, signoff-e12 |
| frozen ports, pins, outline, tree, grid | unchanged but the two new flops | held; no met5 or via4 shape changed, and no signal net is excepted | signoff-e12, `make eco-frozen-report` |
| slew and capacitance | Liberty and SDC limits | none over; worst slew at ss 0.473 ns, a base SRAM address pin (0.669 ns on a new net in signoff-e8) | signoff-e12 |
| clock slew at tt | <= 150 ps | 141.1 ps | signoff-e12 |
| static IR drop | <= 3% per rail | 0.55% (9.8 mV) | signoff-e12 |
| DRC, LVS, antennas | clean | 0 violations, LVS pass, none | signoff-e12 |
| cells, utilization | (recorded) | 46,918 at 48.72%, 117.5 mW | signoff-e12 |
| motion loops, setup at ss | (recorded) | +4.77 ns long, +6.33 ns short | loop report on link-36 (release 1.2 run) |

The slew row of `signoff/pending` went: the `cfg_link` mux's hold input,
the worst pin of signoff-e8 at 0.669 ns, is now 16 um from its flop, and
the a21oi that drove a maj3_4 at 0.502 ns is an a21oi_2 (link-35's records
by net in `runs/eco-layout.rst`). In signoff-e6 (link-24, release 1.0)
slew was over at 83 pins on 17 nets, in signoff-e7 (link-29) at 19 on 6,
and in signoff-e8 (link-33, release 1.1) at 7 on 2.

`make eco-frozen-report` lists each changed met5 and via4 shape with its
net, the router's patch shapes included, and fails on a supply net's. It
passes here with no net changed. `make eco-frozen-report-fault` needs it
to fail twice, with one ground via taken out and with a met5 patch planted
on the power net, and it does. The ECO configuration's `frozen.except`
names only the two new flops.

On the same database, in release 1.2's run of `make eco-signoff`, `make
eco-scan-check` passed through all nine chains (730 to 745 flops and
366), the link-off proof passed (32,183 pairs) and its fault run failed as
it must (9 pairs unproven), `make eco-frozen-report` passed with both its
fault runs failing, and `make eco-bench` passed its 13 runs with latency
16. `make eco-prove-loop` passed and `make eco-prove-loop-fault` failed as
required, in the same clone after the run.

## Releases

Release 1.0 is commit `0097ff1`. One `make signoff
SIGNOFF_FLAGS=--record ECO_SIGNOFF_FLAGS=--record` at that commit, in a
fresh clone with `build/` linked to an empty folder (`runs/release.rst`),
rebuilt the base to GDS, signed it off, and laid out and signed off the
ECO revision of that time:

- Base revision: **signed off**, `SIGNOFF PASS kangaroo_tnr: 29 passed`
  (signoff-13 on repair-10's database). Every base figure above is this
  run's.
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
  `runs/signoff.csv` unchanged, so the base figures above stand for it.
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
  `runs/signoff.csv` unchanged, so the base figures above stand for it.
- ECO revision: **signed off**, `SIGNOFF PASS kangaroo_tnr_eco: 30
  passed` (signoff-e12 on link-36's database, which is link-35's), with
  the figures of the ECO table above.

Nothing of either revision is open but the two listed misses of the RTL
(section Base revision). The run's checks on both databases passed as
the two revisions' sections say. The views of both revisions were written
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
| `make bench` | Builds the testbench with Verilator and runs its fifteen runs |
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
| `make route`, `make repair`, `make views` | The clock tree, global and detailed routing, the three passes of the post-route repair of slew and capacitance, then GDS, LEF, Liberty and SPEF at three corners, netlist and SDC |
| `make pin-order` | Writes `doc/pin_order.txt` from the final database |
| `make unit-placement` | Cells and spread in x of each unit on the final database |
| `make clock-report`, `make loop-report` | Clock arrival figures and the motion loops' worst paths on the final database |
| `make signoff` | Every stage to GDS, then side by side `signoff run` on the final database with the project's own checks, and `make eco-signoff` for the ECO revision (`SIGNOFF_FLAGS=--record ECO_SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`) |
| `make eco-tree`, `make eco-bench`, `make eco-prove-loop` | Applies the ECO patch to a copy in `build/eco/tree`, runs the base runs and `motion_link` on it, and proves its loop |
| `make eco-layout`, `make eco-views`, `make eco-signoff` | Lays the ECO revision out on the base's final database and sizes its cells again on the routed parasitics, writes its views, and signs it off with its own checks (`ECO_FIRST_STEPS=eco-views` signs off a layout that is there) |
| `make eco-cell-functions`, `make eco-frozen-report` | The ECO's changed cells by function, and its changed met5 and via4 shapes by net |
| `make eco-image` | Writes `runs/layout_eco.png` from the final ECO database, with the added, resized and moved cells marked |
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
