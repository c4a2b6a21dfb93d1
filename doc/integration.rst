Kangaroo-TNR integration notes
==============================

Kangaroo-TNR is delivered to the chip as one flat hard block in sky130hd.
The die is 3,780.28 by 1,732.64 um, with its long side running west to
east. Pixel pairs enter on the west edge and merged pairs leave on the east
edge, the history streams to and from the frame store sit on the north edge
over the SRAMs that they use, and the APB and scan pins are on the south
edge. The block runs on two unrelated clocks (``pix_clk`` at 75 MHz and
``pclk`` at 25 MHz) and contains nine ``sky130_sram_2kbyte_1rw1r_32x512_8``
macros.

The behaviour at the ports and registers is specified in the Kangaroo-TNR
interface, and the design itself in the Kangaroo-TNR specification. These
notes give what you need to place, connect, time and program the block in
the chip.

Pins
----

The pin order file ``doc/pin_order.txt`` lists every pin by edge, in order
along the edge (west to east on the north and south edges, south to north
on the east and west edges), with its direction, layer and centre in um.
It is the released pin order, and the placement stage places every signal
pin at its edge, layer and centre in the file, so the order holds for
every build of every netlist. The clock pins are placed by the floorplan
at the same centres. ``make pin-order`` reads the pins of the final
database back and fails if they differ from the file.

Signal pins on the north and south edges are on met2, and those on the east
and west edges on met3. The block has 324 signal pins. The groups on each
edge are as follows (spans are the pin centres along the edge).

=====  ====  =====  =================================  ======================  ==========================================
edge   pins  layer  group                              span (um)               notes
=====  ====  =====  =================================  ======================  ==========================================
west   39    met3   ``pix_in_*``, ``pix_rst_n``        y = 602.8 to 971.4      Beside the logic band, between the macro
                                                                               rows.
west   1     met3   ``pix_clk``                        y = 866.66              Middle of the edge.
east   45    met3   ``mrg_out_*``                      y = 805.5 to 1,165.9    Beside the logic band.
north  34    met2   ``hist_in_long_*``                 x = 549.5 to 729.8      Over the write port of the long prefetch
                                                                               SRAM.
north  34    met2   ``hist_out_long_*``                x = 1,336.1 to 1,701.3  Over the read port of the long write-back
                                                                               SRAM.
north  34    met2   ``hist_in_short_*``                x = 2,036.2 to 2,211.0  Over the write port of the short prefetch
                                                                               SRAM.
north  34    met2   ``hist_out_short_*``               x = 2,822.8 to 3,152.2  Over the read port of the short write-back
                                                                               SRAM.
south  83    met2   ``apb_*``, ``presetn``, ``pclk``   x = 1,260.6 to 2,372.9  Middle third of the edge. ``pclk`` is at
                                                                               x = 1,890.37, the middle of the edge.
south  20    met2   ``scan_*``                         x = 266.1 to 2,431.8    Spread along the edge, among the APB pins
                                                                               in the middle third.
=====  ====  =====  =================================  ======================  ==========================================

The supply pins ``VPWR`` and ``VGND`` are on met5 at both the west and east
edges (see `Power`_), and the pin order file lists each of their shapes as
well.

The spans above were read from the placed database of the current build
(run place-5). The pin order file of its final database gives the same
positions, because no stage after placement moves a pin.

Clocks
------

=============  ==========  ===================================  ===========================  ===========================
clock          period      source                               enters                       scan shift
=============  ==========  ===================================  ===========================  ===========================
``pix_clk``    13.333 ns   Sensor side (the sensor receiver)    Middle of the west edge,     50 ns
                                                                met3
``pclk``       40 ns       APB side, asynchronous to            Middle of the south edge,    50 ns
                           ``pix_clk``                          met2
=============  ==========  ===================================  ===========================  ===========================

Each clock has its own tree inside the block, and the block has no divided
or generated clocks. You need no phase relation between the two clocks,
because the block crosses its configuration and status between them through
handshakes (Kangaroo-TNR specification, section Clocks
and resets). In shift mode both clocks run at 50 ns from the same pins
and are still unrelated.

The constraints use 0.4 ns of setup and 0.05 ns of hold uncertainty on
every clock and a 5% timing derate on every path. The ``pix_clk`` tree has a
mean insertion of 4.235 ns at ss and 1.590 ns at ff on extracted
parasitics, from ``make clock-report`` on the final database of edge-pins-6
(release 2.0's run); the ``pclk`` tree's is 2.892 ns at ss and 1.063 ns at
ff. Your top-level
tree must allow for these.

Resets
------

Both resets are active low. Each is asserted asynchronously and released
through a two-flop synchronizer on its own clock, so you can drive the pins
without any timing relation to the clocks. The logic behind a reset leaves
it at the second rising edge of its clock after the pin rises.

=============  ===========  =====  ============================================================
reset          clock        edge   effect of this reset alone
=============  ===========  =====  ============================================================
``pix_rst_n``  ``pix_clk``  west   The pixel side is reset and the APB side keeps running.
                                   ``hist_in_*_ready``, ``hist_out_*_valid`` and
                                   ``mrg_out_valid`` are low, and beats are ignored. Pairs in
                                   flight are lost, every FIFO is emptied, history is off, the
                                   shadow registers take their reset values and STATUS bits 0
                                   to 5 are cleared. STATUS bit 6 is set. The ring keeps its
                                   contents, except the last two groups of a long row that
                                   ends just before the reset.
``presetn``    ``pclk``     south  The APB side is reset and the pixel side keeps running on
                                   its shadow registers. ``apb_pready`` is low during the reset.
                                   The configuration registers take their reset values once
                                   both handshakes are idle.
=============  ===========  =====  ============================================================

After ``pix_rst_n`` rises, the block ignores the beats at the first two
rising edges, and from the third edge on it waits for a frame start.
After ``presetn`` rises, ``apb_pready`` rises on the seventh ``pclk`` edge or
later, and a transfer started in the first ``pclk`` cycle after the release
waits for it. If you assert both resets, each side behaves as it
does alone.

After a pixel side reset, software restarts the DMA, clears STATUS bit 6
through STATUS_CLEAR and repeats the configuration update. While bit 6 is
set, the pixel side acknowledges every update at once without copying.

``scan_mode`` at 1 bypasses both synchronizers, so that each reset follows
its pin directly and a beat sampled at the first rising edge after the pin
rises is taken. The tester must hold both resets inactive while it shifts.

The full rules are in the Kangaroo-TNR interface, section Resets. The
block bounds the spread of each reset inside itself to one ``pix_clk``
period.

Port budgets
------------

Each budget is the part of the clock period that the chip may use outside
the block. It is counted from the mean clock arrival at the registers of
the block, not from the clock pin. The block meets its side of every
budget with each input, the clocks included, driven by a
``sky130_fd_sc_hd__buf_2``, with each output loaded with 10 fF, and with
every net held to a 0.5 ns transition. If your driver is weaker or your load is larger, you
must buffer the port next to the pin.

===================================  ======  ===========  ==========  ===========  ===========
ports                                edge    clock        direction   max (ns)     min (ns)
===================================  ======  ===========  ==========  ===========  ===========
``pix_in_*``                         west    pix_clk      in          6.0          0.0
``mrg_out_*``                        east    pix_clk      out         5.3          0.0
``hist_*`` (both exposures)          north   pix_clk      in and out  7.3          0.0
``apb_*``                            south   pclk         in and out  16.0         0.0
``scan_in``, ``scan_out``,           south   own chain    in and out  40% of the   0.0
``scan_en``, ``scan_mode``                                            period
===================================  ======  ===========  ==========  ===========  ===========

An input budget is the latest arrival at the pin after the clock edge, and
an output budget is the time that the chip needs from the pin to its
register. The minimum of 0.0 is the hold side of each budget, so an input
must not change before the edge, and an output does not change before it.
For scan, 40% of the period is 20 ns at the 50 ns shift clock. The reset
pins have no budget (see `Resets`_).

Latency
-------

A short-exposure pair sampled at the west pins at rising edge ``t`` of
``pix_clk`` leaves the east pin registers as a merged pair at edge
``t + 16``. The latency is 16 clocks for every pair, slot, stagger and
configuration (Kangaroo-TNR interface, section Latency). Long rows are held
in the block until their short row arrives, and only short rows produce
merged output.

Power
-----

The block has one supply pair, ``VPWR`` and ``VGND``. The grid has met1
rails along the rows, met4 straps running north to south and met5 straps
running west to east. The met5 straps are 3.2 um wide at a 60 um pitch for
each net, and they cross the SRAMs and join their met4 rings.

The block is fed only at the ends of its met5 straps. Every met5 strap
ends in a supply pin at the west edge and another at the east edge, 28
``VPWR`` and 29 ``VGND`` pins on each edge. You must connect every one of
them on both edges, because the drop figure below assumes a grid fed at both
ends (Kangaroo-TNR specification, section Unit placement).

The block takes 3% of the supply per rail (54 mV at 1.8 V) as its share of
the static IR drop budget, measured with 5 mW counted for each SRAM. The
measured drop is 0.55% (9.93 mV), from run signoff-21 on the final database
of edge-pins-6. The workload power recorded in the same run is 120.0 mW.

SRAM timing
-----------

The SRAM has a Liberty view at the typical corner only. The constraints
scale its delays at every corner by the cell delay ratios of the kit, 2.30
for late arcs and 0.42 for early arcs. Its setup and hold checks take the
late ratio only. The figures are derived in the Kangaroo-TNR specification,
section SRAM timing, and ``make derate-check`` fails when the constraints
fall short of the ratios that it measures in the kit.

Every timing figure of a path through an SRAM is an estimate, because the
bit lines and sense amplifiers of the macro need not scale like the
standard cells. The port paths begin or end at the pin registers and do
not pass through an SRAM, so the port budgets above do not rest on these
estimates. The slack of the block inside does.

Scan and test mode
------------------

Every flop is a mux-D scan flop. There are eight chains on ``pix_clk``
(``scan_in[7:0]`` to ``scan_out[7:0]``) and one chain on ``pclk``
(``scan_in[8]`` to ``scan_out[8]``), stitched by location. No chain crosses
clocks or ends on the first stage of a synchronizer. All scan pins are on
the south edge.

=============  ====  ============================================================
pin            dir   use
=============  ====  ============================================================
``scan_en``    in    1 makes every flop load its scan input and opens every clock
                     gate.
``scan_mode``  in    1 bypasses both reset synchronizers.
``scan_in``    in    Chain inputs, bits 0 to 7 on ``pix_clk``, bit 8 on ``pclk``.
``scan_out``   out   Chain outputs. In functional use they carry the last flop
                     of each chain and have no meaning.
=============  ====  ============================================================

In shift mode both clocks run at 50 ns with ``scan_en`` and ``scan_mode`` at
1. In functional use you must hold both test controls at 0.

``make scan-check`` shifted a pattern through all nine chains of the final
database of edge-pins-6 and passed, with 808 to 817 flops on each ``pix_clk`` chain and
365 on the ``pclk`` chain. The ECO revision adds one flop to a
``pix_clk`` chain and one to the ``pclk`` chain.

ECO revision and the motion link bit
------------------------------------

The block is built in two revisions with the same ports, latency and
registers. The ECO revision adds the cross-exposure motion link, switched
by bit 1 of CONTROL (address 0x000). In the base revision bit 1 is
reserved, reads 0 and ignores writes, so software can tell the revisions
apart by writing the bit and reading CONTROL back. The link follows the
rules of every configuration field (Kangaroo-TNR interface, section ECO
revision), and the block takes it at the copy point of a frame.

To switch the link:

1. Read UPDATE (0x004) and check that both the request (bit 0) and the
   acknowledge (bit 1) are 0. While either is 1, a write to CONTROL is
   refused with ``apb_pslverr`` and changes neither bit.
2. Write CONTROL with bit 1 set to the new link state and bit 0 set to the
   history enable that you want to keep.
3. Write 1 to UPDATE bit 0.
4. Wait until UPDATE bit 1 reads 1. The copy is then done, and the link
   applies from the clock after the copy point.
5. Write 0 to UPDATE bit 0 and wait until bit 1 reads 0.

The copy point is 24 clocks after the first beat of a frame is sampled, and
a request must reach the pixel side before it to be served in that frame.
After ``pix_rst_n`` the link is off until the next copy. ``presetn`` clears
bit 1 in the register, while the pixel side keeps the link that it last
copied.

Views
-----

Every view is written under ``build/flow/`` (``FLOW_DIR``) by the flow in
``flow/flow.mk``. ``make views`` builds the GDS, LEF, Liberty, netlist, SPEF
and SDC, and it redoes every earlier stage whose inputs have changed.

==========  ==================  =====================================================
view        target              files under ``build/flow/``
==========  ==================  =====================================================
GDS         ``make gds``        ``6_final.gds``, streamed from the DEF with the kit's
                                cell and SRAM layouts merged in
LEF         ``make lef``        ``6_final.lef``, the abstract
Liberty     ``make liberty``    ``kangaroo_tnr_ss_100C_1v60.lib``,
                                ``kangaroo_tnr_tt_025C_1v80.lib``,
                                ``kangaroo_tnr_ff_n40C_1v95.lib``
netlist     ``make netlist``    ``6_final.v``, with the fill, decap and tap cells
DEF         ``make finish``     ``6_final.def``
SPEF        ``make spef``       ``6_final_slow.spef``, ``6_final_typical.spef``,
                                ``6_final_fast.spef``
SDC         ``make sdc``        ``6_final_func.sdc``, ``6_final_shift.sdc``
pin order   ``make pin-order``  ``pin_order.txt``, equal to ``doc/pin_order.txt``
==========  ==================  =====================================================

Liberty is written for functional mode at the three corners, each from a
session of its own with that corner's SPEF, so that no view takes another
corner's delays. The typical corner has a session of its own
(``flow/typical_view.tcl``), which extracts its SPEF with the kit's nominal
rules, and reads it back before timing. The Liberty sessions leave the
constraints' driving cell (a ``buf_2`` on every input) out, because
``write_timing_model`` would count the clock port's driver into every arc,
and a longer clock-to-output hides hold misses at the top; the top's own
cells drive the ports. On the final database of release 1.2, the views
written with that driving cell (the scripts of release 1.1) had every
clock-to-output arc longer by 57 ps at ff and 154 to 159 ps at ss, and
the clock tree path arcs by 43 to 58 ps at ff. The functional SDC is
written in a session of its own and keeps that driving cell.
``write_timing_model`` leaves
the constraints' timing derates out of every view, the SRAM derates too, so
an arc of a view that passes through an SRAM carries the SRAM's typical
delay alone. The SDC files are
the functional and shift constraints as read on the final layout. The
netlist still holds the fill, decap and tap cells, because the flow looks
them up in the Liberty, which has no view of them; a reader of the netlist
needs their LEF or a black box for each.
``make pin-order`` needs the final database.

The ECO revision is laid out on the base's final database by the ECO
layout stage, ``make eco-layout``, into ``build/eco/flow/``, and
``make eco-views`` writes the same views of it there. ``make eco-signoff``
runs the layout, the views, the sign-off command and the revision's own
checks, and ``make signoff`` runs it beside the base's sign-off once the
base's views are written.

The views of release 2.0 (``77f562f``) were written by its release run:
the base's from edge-pins-6's final database, signed off by signoff-21,
and the ECO revision's from link-45 on that database, signed off by
signoff-e16 (setup at ss +0.328 ns, hold at ff +0.046 ns, no slew or
capacitance miss, no met5 or via4 shape of a supply net changed).
