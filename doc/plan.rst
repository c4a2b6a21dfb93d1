Kangaroo-TNR specification
==========================

Kangaroo-TNR is the HDR front end of the camera ISP. It takes line-interleaved
long- and short-exposure rows from the sensor receiver at two 12-bit pixels per
clock, holds each long row until its short row arrives, filters both exposures
against the previous frame, and merges them into a 16-bit linear pixel pair for
the tone mapper. The block is built flat in sky130hd at 75 MHz (13.333 ns) at
the ss, 1.60 V, 100 C corner, with about 36,000 cells and nine 512x32 SRAMs
(``sky130_sram_2kbyte_1rw1r_32x512_8``). What is seen at the ports and
registers is specified in the interface document (``doc/interface.rst``).

Data flow
---------

Long rows are written into a ring of five SRAMs as they arrive. Each slot holds
one row, eight pixels packed into three 32-bit words, so a 1,280-pixel row uses
480 of the 512 words. Long row ``r`` is written into slot ``r mod 5``. With a
stagger of ``d`` rows the input order is L(r+d), S(r), L(r+d+1), S(r+1), so at
most ``d`` + 1 long rows are held and five slots cover ``d`` up to 4.

When a short row streams in, the long row of the same index is read from its
slot in lockstep. The first group of every slot is also kept in flops, so a
short row's first four pairs need no SRAM read. The slot of the next short
row is known when the current one starts, so its later words are read ahead
into a small buffer beside the long filter, and the buffer is kept topped up.
The ring read is therefore off the latency path. Likewise the prefetch FIFOs
keep their head words at the filters.

Both exposures are filtered at once by two ``temporal_filter`` instances, one
per exposure, with two pixel lanes each (lane 0 takes the even pixel of a pair,
lane 1 the odd pixel). ``hdr_merge`` then combines the two filtered pairs and
their motion states into one 16-bit pair. A row pair takes 640 clocks for the
long row and 640 for the short row and gives 1,280 merged pixels, which is
75 Mpixel/s averaged over the pair against 37 Mpixel/s needed for 1280x960 at
30 frames/s.

Units
-----

=====================  ========  ===================================================
unit                   clock     function
=====================  ========  ===================================================
``pixel_input``        pix_clk   West pin registers, tag and order checks, frame
                                 and row state, segment edges, history pop control.
``row_reorder``        pix_clk   Ring of five SRAMs: packing, slot write, read-ahead
                                 buffer and unpacking of the long pair.
``history_fifo`` (x4)  pix_clk   512-word SRAM FIFOs. Two prefetch
                                 (``hist_in_*`` to the filters) and two write-back
                                 (filters to ``hist_out_*``).
``temporal_filter``    pix_clk   Window SAD, noise model, weight, motion loop and
(x2)                             recursive blend for one exposure, two lanes.
``hdr_merge``          pix_clk   Exposure scaling, saturation and motion weights,
                                 blend to 16 bits, east output registers.
``apb_registers``      pclk      Register file and APB slave.
``config_sync``        both      Update handshake and the shadow registers.
``status_sync``        both      Sticky status flags and their clear handshake.
=====================  ========  ===================================================

The wrappers ``sram_512x32``, ``clock_gate`` (``sky130_fd_sc_hd__sdlclkp``),
``sync_2ff`` and ``reset_sync`` hold every macro, clock gate and synchronizer
cell.

Processing
----------

This section defines the arithmetic exactly. The C++ reference model and the
RTL both implement it bit for bit. All shifts of signed values are arithmetic
(they round toward minus infinity). ``c`` is the current pixel and ``h`` the
history pixel of the same exposure and position, both 12-bit unsigned.

Window SAD
~~~~~~~~~~

A short row is split into segments by gaps: a segment is a run of counted
pairs sampled on consecutive clocks inside one row. The long filter runs in
lockstep with the short row, so both exposures use the short row's segments.
Pairs beyond ROW_WIDTH/2 are not counted, so the window clamps at the last
counted pair. For pixel ``x`` of a segment that covers
pixels ``a`` to ``b``::

    d(x)   = |c(x) - h(x)|
    sad(x) = sum of d(clamp(x + i, a, b)) for i = -(W-1)/2 .. (W-1)/2

The window width ``W`` is fixed at synthesis (see `Window width`_). With
W = 5 the SAD has 15 bits.

Noise model
~~~~~~~~~~~

Seventeen knots ``knot[0..16]`` (10 bits each) give the noise sigma at history
levels 0, 256, ..., 4096::

    i     = h[11:8]
    f     = h[7:0]
    sigma = knot[i] + (((knot[i+1] - knot[i]) * f) >> 8)

The difference and product are signed. Sigma lies between the two knots, so
it fits 10 bits. The short lanes scale it by the exposure ratio ``ratio``
(unsigned 5.4 fixed point)::

    sigma_short = min(1023, (sigma * ratio) >> 4)

The long lanes use ``sigma`` as it is. The same RATIO register scales the
short pixel in the merge. One set of knots serves all four lanes.

Weight
~~~~~~

Three thresholds ``thr0``, ``thr1``, ``thr2`` (unsigned 4.4) give three
limits, and the weight counts the limits that the SAD exceeds::

    limit_j = (s * thr_j) >> 4          (s = the lane's sigma, j = 0, 1, 2)
    w       = (sad > limit_0) + (sad > limit_1) + (sad > limit_2)

Motion state
~~~~~~~~~~~~

The motion state ``m`` is 4 bits. For each pixel it is computed from the state
of the pixel before it in the row, the pixel's weight ``w`` and the motion
count ``hc`` that the history word carries for the pixel::

    m(x) = F(m(x-1), w(x), hc(x))

    F(m, 0, hc) = a > 0 ? a - 1 : 0      where a = (m + hc) >> 1
    F(m, 1, hc) = (m + hc + 1) >> 1
    F(m, 2, hc) = min(15, max(m, hc) + 2)
    F(m, 3, hc) = 15

``m(-1)`` is 15 at the start of every row. The state carries across a gap.
Lane 0's pixel ``2k`` takes the state of lane 1's pixel ``2k-1``, so each
clock applies ``F`` twice in series.

The RTL evaluates ``F`` for all 16 values of the previous state ahead of the
loop and registers the two 16-entry tables ``T0[m] = F(m, w(2k), hc(2k))`` and
``T1[m] = F(m, w(2k+1), hc(2k+1))``. The loop register then only passes two
table selects, ``m(2k) = T0[m(2k-1)]`` and ``m(2k+1) = T1[m(2k)]``. The loop as
first written, with both applications of ``F`` chained, is kept as
``rtl/reference/motion_loop_chained.v``, and ``make prove-loop`` proves the two
equal (see `Motion loop proof`_).

Recursive blend
~~~~~~~~~~~~~~~

The filtered pixel moves the history pixel toward the current one by a
fraction that the motion state sets::

    alpha = m(x) + 1
    y(x)  = h + (((c - h) * alpha + 8) >> 4)

``y`` stays between ``h`` and ``c``. With ``m`` = 15 the output is the current
pixel.

No history
~~~~~~~~~~

A pixel without a history word uses ``h = c`` and ``hc = 15``. This holds for
every pixel while history is off or in its first (write-only) frame, and for
each pair that underruns its prefetch FIFO. The SAD, weight and motion state
are computed as usual from these values.

Merge
~~~~~

For each lane, ``L`` and ``S`` are the filtered long and short pixels and
``mL``, ``mS`` their motion states. ``knee`` (12 bits), ``slope`` (8 bits)
and ``motion_limit`` (4 bits) are registers::

    scaled = min(65535, (S * ratio) >> 4)
    ws     = L <= knee ? 0 : min(16, ((L - knee) * slope) >> 8)
    if max(mL, mS) >= motion_limit and 0 < ws < 16:
        ws = ws >= 8 ? 16 : 0
    out    = (L * (16 - ws) + scaled * ws + 8) >> 4

The snap to one exposure avoids ghosts where either exposure sees motion.
``out`` is 16 bits.

History word
~~~~~~~~~~~~

A history word carries one pixel pair of one exposure:

=======  ==================================
bits     content
=======  ==================================
11:0     filtered pixel 2k
23:12    filtered pixel 2k+1
27:24    motion state of pixel 2k
31:28    motion state of pixel 2k+1
=======  ==================================

In the write-only frame the motion fields are 15. A filler word is
``32'hFF00_0000``.

Ring packing
~~~~~~~~~~~~

Pairs ``4j`` to ``4j+3`` of a long row form pixels ``p0`` to ``p7``, which are
concatenated as ``{p7, ..., p0}`` (``p0`` in bits 11:0) and stored as words
``3j`` (bits 31:0), ``3j+1`` (bits 63:32) and ``3j+2`` (bits 95:64). A row that
ends inside a group writes the group with its missing pairs as zero. Words
beyond a row's end keep what the slot held before.

Ring writes and read-ahead
~~~~~~~~~~~~~~~~~~~~~~~~~~

Clocks here are those of the ring, which takes each long pair one clock after
the west pin registers. The packer writes word ``3j`` of a row in the clock of
its pair ``4j+1``, word ``3j+1`` in that of pair ``4j+2`` and word ``3j+2`` in
that of pair ``4j+3``, so the clock of pair ``4j`` writes nothing of the row.
A row that ends inside a group writes its part-filled word in the clock after
its last pair, or in the clock of the start beat that cuts it. The zero words
that complete the group (two when the row ends one pair into the group, one
when it ends two pairs in) are then pending for the row's slot. A packed word
of a later row to the same address cancels the pending zero there. Each SRAM
writes its own slot's pending zeros in any clock in which the packer does not
write that slot, so in normal order within a frame they are written in the two
clocks after the part-filled word, even when every row is one beat long. A
read issued in the clock after a write sees the new word.

Words 0 to 2 of every slot, the first group, are also kept in flops, which
take each word from the packer in the clock before the SRAM does, and the
SRAM's copy of them is never read. Zeros in
words 1 and 2 go straight into the flops. Each slot holds its other pending
zeros as a mask over words 4 and 5 and one record of a group beyond them
(the address of its first zero word and two mask bits), and the record is
written first. A row leaves zeros while an earlier row of the same slot still
has some pending only when it starts at most one clock after that row's
part-filled word and has at most eight beats. A longer row has two clocks
without a packed word before its own part-filled word (at pairs 4 and 8),
which empty the record. Its zeros therefore lie in words 1 to 5, and the
record never has to hold two groups.

A short row takes its pairs 0 to 3 from the first group's flops, so its start
beat needs nothing read ahead. Two word buffers of five words read words 3
onward, and a word takes four clocks from issue to buffer. One buffer serves
the current short row. The other reads the slot of the next short row, and is
emptied when the current row starts, when a frame starts (it then reads slot
0), and when a long row starts writing its slot, so that it reads only
behind that row's writer. A read waits while the writer of its slot has not
yet passed its address, and while its address holds a pending zero, so that
no word is written and read in one clock.

Both buffers share one read port. In a clock in which the current row takes
a pair, the current row's buffer reads first. In every other clock the
buffer of the row that starts next reads first, and in a start beat's clock
that is the buffer of the row that starts there. Word ``w`` of a row is used
at pair ``w + floor(w/3)``, so its word 3 must be issued in the clock of its
start beat and words 4 and 5 in the clocks of its pairs 1 and 2. The two
rules give this with nothing issued before the start beat, however short the
rows before it. After ``pix_rst_n`` both buffers are empty and no zero is
pending. The first group's flops have no reset, like the SRAM, because the
ring keeps its contents.

================================================  =============  ==============
figure                                            one more       first group
                                                  buffer         in flops
================================================  =============  ==============
flops added to ``row_reorder`` alone              164            582
cells added to ``row_reorder`` alone              about 800      3,007
SRAM reads per short row of 640 pairs             480            477
ring read slack at placement, ss (ns)             not placed     +1.32, +2.30
short rows that follow within 4 clocks            fail           pass
================================================  =============  ==============

The figures compare with the unit of release 1.2, 2,732 cells and 674 flops
with the same recipe. The third buffer's cells are the word buffer's 608 and
an estimate for its selection. The slacks are those of the read issue and of
the capture of read data, from run place-16 (``scripts/ring_paths.tcl``),
against +1.61 and +1.94 ns in release 1.2's placement. The issue path is
longer by the compare with the slot's pending zeros. A third buffer that
reads two short rows ahead still needs words 0 to 2 issued four to two
clocks before the start beat.
At stagger 4 one-beat short rows and one-beat long rows meet the interface's
read-ahead limit, and two short rows then start only four clocks apart (two
when the long rows are missing), so that buffer is assigned too late. The
first group in flops was chosen, and its cost is mostly the 480 flops and
their write and read selection.

Window width
------------

The window width moves size most: 3, 5 or 7 taps are accepted and 5 is
planned. The throughput does not depend on it. The width is set by the
parameter ``WINDOW`` of ``kangaroo_tnr`` and was chosen from the first
synthesis as the one that comes nearest to 36,000 cells.

The first flow synthesis at W = 5 gave 29,675 cells (nine SRAMs included).
Synthesized alone, the two filters grow by about 280 cells from W = 5 to
W = 7 and shrink by about 320 from W = 5 to W = 3, so W = 7 comes nearest and
is the width of the block. The flow synthesis at W = 7 gave 30,107 cells,
and 31,201 once the FRAME_HEIGHT register was added, which is still 13% below
the 36,000 planned. The planned size came
from rough unit estimates, and the filters came out smaller than planned. No
function was added or cut to move the count.

Cell budget
-----------

The flow synthesizes the block flat, so the counts per unit come from each
unit synthesized alone with the same library, and they do not add up exactly
to the flat count.

=====================  ========  =============  ===========================
unit                   planned   synthesized    note
=====================  ========  =============  ===========================
``pixel_input``        1,000     1,174
``row_reorder``        2,500     5,739          five SRAMs as black boxes;
                                                2,732 before the first
                                                group went to flops
``history_fifo`` (x4)  2,000     6,734          1,592 prefetch, 1,775
                                                write-back, each
``temporal_filter``    22,000    18,315         8,795 long, 9,520 short,
(x2)                                            W = 7
``hdr_merge``          4,000     3,157
registers, crossings   3,500     1,177          ``apb_registers``,
                                                ``config_sync``,
                                                ``status_sync``
block, flat            36,000    34,895         before scan and repair
=====================  ========  =============  ===========================

The FRAME_HEIGHT register and the control for missing rows added about 1,100
cells to the first frozen RTL (30,107 cells flat), and the ring's first group
in flops about 3,000 more (31,334 before it), and the queue of skipped rows
at the width of the skip and filler counts about 115 in each history FIFO
(34,285 before it). The units that they changed
were synthesized alone again before and after each change, and the table
carries the difference. Placement adds about 12,850 buffers and resized cells
for timing and slew (place-17).

Pipeline and latency
--------------------

Edge ``t`` is the rising edge of ``pix_clk`` at which a short pair is sampled
into the west pin registers. Every later event of that pair is given as an
offset from ``t``. The latency LAT is 16 clocks, the same for every pair, slot
and window width.

=======  ===========================================  ====================================
edge     temporal_filter (both exposures)             other units
=======  ===========================================  ====================================
t                                                     west pin registers (``pixel_input``)
t + 1    inputs: current pair, long pair, history     ring pop, history words taken
t + 2    absolute differences, knot pair, fraction
t + 3    window tap 1, pair sums, knot products
t + 4    window tap 2 (pair k+2 for W = 7), sigma
t + 5    window partial sums, scaled sigma
t + 6    SAD, three limits
t + 7    short: tables; long: weights and counts
t + 8    short: loop; long: tables
t + 9    short: state delay; long: loop
t + 10   blend products                               write-back control
t + 11   filtered pair, motion states, tags
t + 12                                                merge input registers, write-back
                                                      word enters its FIFO
t + 13                                                scaled short pixel, knee excess
t + 14                                                saturation weight, difference
t + 15                                                snap and blend product
t + 16                                                east pin registers (``hdr_merge``)
=======  ===========================================  ====================================

The interface fixes the externally visible offsets: the history availability,
the write-back entry at ``t + 12`` and the merged output at ``t + 16``. A wire
gets its own register only where its delay needs one. At ss a buf_4 drives
about 500 um of met3 in 0.42 ns, so even the 4 mm crossing costs about 3.5 ns.

SRAM timing
~~~~~~~~~~~

The SRAM has a Liberty view at the typical corner only. Its read data leaves
after the falling edge of the clock (0.38 to 0.53 ns in that view), so the
capture register beside the macro has half a cycle. The constraints scale the
macro's delays at every corner by the kit's own cell delay ratios, and its
setup and hold checks by the late ratio only: 2.30 for late arcs, the 95th percentile of the ss-to-tt ratio over
the standard cells' delay tables (2.188) with the 5% OCV on top, and 0.42
for early arcs, the 5th percentile of the ff-to-tt ratio (0.448) less 5%.
``make derate-check`` measures the ratios again from the kit's Liberty files
and fails when the constraints fall short of them. With these derates the
half-cycle read into the capture registers kept 1.67 ns of slack at ss and
the SRAM inputs 4.84 ns (sign-off parasitics of run signoff-3). Figures of
paths through an SRAM remain estimates, because the macro's bit lines and
sense amplifiers need not scale like the standard cells.

An SRAM's clock pin is balanced against the registers within 300 um of it,
which its read and write paths reach, rather than against the block's mean.
Each of its budgets bounds the offset between the two:

=====================  ==========================  ================================================
offset                 budget that it spends       bound
=====================  ==========================  ================================================
SRAM late, ss          half-cycle read             6.667 ns less 0.4 ns uncertainty, 1.22 ns
                                                   clock-to-output (0.529 ns x 2.30), and the wire
                                                   and setup to the capture register (2.72 ns in
                                                   signoff-3): 2.3 ns
SRAM late, ss and ff   write hold at the SRAM      the launching flop's least clock-to-output with
                                                   the 5% early derate, plus the SRAM's 0.056 ns
                                                   negative hold, less 0.05 ns uncertainty:
                                                   0.50 ns at ss (0.523 ns) and 0.165 ns at ff
                                                   (0.167 ns)
SRAM early, ss         write setup at the SRAM     13.333 ns less uncertainty, launch, wire and
                                                   0.24 ns setup: over 4 ns (4.84 ns of slack
                                                   in signoff-3)
=====================  ==========================  ================================================

The write hold binds. It is budgeted with no wire and no hold buffer, so that
none of the 50 inputs of an SRAM needs a delay cell, and it is held at both
corners in either direction: 0.50 ns at ss and 0.165 ns at ff.
``scripts/clock_report.tcl`` judges every SRAM clock pin against these
bounds, and the clock tree stage delays each SRAM pin to its registers in
steps of one buffer.

Clocks and resets
-----------------

``pix_clk`` (13.333 ns) enters at the middle of the west edge and ``pclk``
(40 ns, asynchronous) at the middle of the south edge. Each clock has its own
tree. The SRAM clock pins are balanced with the registers around them, because
the half-cycle read and the write setup both see the difference. Clock gates
with a test enable on ``scan_en`` stop the filters and the merge between
rows, the ring write path outside long rows, and each APB register outside its
write.

Each reset is asserted asynchronously and released through a ``reset_sync`` on
its own clock. Under ``scan_mode`` the synchronizer is bypassed so that the pin
controls the reset. The block has no divided or generated clocks.

Configuration crosses from ``pclk`` to ``pix_clk`` by a four-phase request and
acknowledge pair through ``sync_2ff``, and the configuration registers are
held stable while the request or the acknowledge is high, so the pixel side
copies them as qualified data. Status flags cross the other way through
``sync_2ff`` and are cleared by the same kind of handshake.

Floorplan
---------

The core is 3,760 um wide. The five ring macros and their four 60 um channels
need 3,655.5 um, so the width stays fixed and only the height of the logic band
follows the synthesized area. The height is computed by the floorplan script
for a starting utilization of 46% (cells, taps and macros over the core).

With 0.335 mm2 of cells after scan replacement, 0.061 mm2 of taps and
2.561 mm2 of SRAMs, 46% needs 6.43 mm2 of core, so the core is 3,760.04 by
1,710.88 um and the die, with a 10 um margin for the pins and strap ends,
3,780.28 by 1,732.64 um. The aspect is 2.2. The bands then come out as follows
(y from the core's lower edge).

===============  ============  =======================================================
band             height (um)   contents
===============  ============  =======================================================
north strip      120.0         History pin registers and the FIFO pointers.
north macro row  417           ``PF_long`` (MX), ``WB_long`` (R0), ``PF_short`` (MX),
                               ``WB_short`` (R0), west to east, 60 um channels.
logic band       638.8         Every unit's logic, placed by the tool in the
                               middle third of the band (see `Unit placement`_).
south macro row  417           The five ring SRAMs, R0, 60 um channels. Write port
                               toward the south strip, ``dout1`` toward the logic
                               band.
south strip      119.0         Ring write path, APB register file, scan pins.
===============  ============  =======================================================

The macro rows are 416.54 um high. The ring row spans x = 52.4 to
3,707.6 um of the core with 59.8 um to 60.3 um channels, and the FIFO row is
centred with 60 um channels. The rows are centred rather than flush with the
core's side edges, because the end SRAMs have pins on their outer sides, and
the 52 um left at each end holds tapped rows. Each SRAM's top edge lies 0.8 to
1.5 um above a multiple of 6.9 um, which routes cleanly on this kit.

The orientations put each FIFO's write port toward its source and its read port
toward its sink, so the 64 bits of history in and out cross no macro, and the
48 bits of pixel pairs run west to east inside the logic band.

Unit placement
~~~~~~~~~~~~~~

The placer is given the pins and the macros and no region for any unit.
It gathers the logic between x = 1,140 and 2,460 um of the 3,760 um core,
about 1.8 mm from the end SRAMs of both rows. The table gives where each
unit's cells lie in the final database of run edge-pins-1 (10th, 50th and
90th percentile of x, from ``make unit-placement``) against the macros
that it uses. The buffers that the flow adds at the top carry no unit and
are not counted.

==================  ======  ========================  ==========================================
unit                cells   x, p10 / p50 / p90 (um)   macros and pins that it uses, x (um)
==================  ======  ========================  ==========================================
``u_input``         395     1,567 / 1,635 / 1,750     pixel pins at x = 0
``u_reorder``       1,277   1,432 / 1,673 / 2,038     ring SRAMs at 63 to 3,718 (centre 1,890)
``u_filter_long``   1,364   1,137 / 1,300 / 1,821     ``PF_long`` 434 to 1,117, ``WB_long``
                                                      1,177 to 1,860
``u_filter_short``  1,495   1,976 / 2,269 / 2,454     ``PF_short`` 1,920 to 2,603, ``WB_short``
                                                      2,663 to 3,347
``u_merge``         374     1,760 / 2,044 / 2,199     merged pins at x = 3,780
``u_apb``           371     1,772 / 1,902 / 1,962     APB pins in the middle third of the south
                                                      edge
``u_config``        67      1,672 / 1,771 / 2,171     none
==================  ======  ========================  ==========================================

This is the right place for each unit. Each filter lies between its prefetch
and write-back SRAMs, so both history streams stay under 700 um. The ring's
write address, data and enables go to all five SRAMs and their 160 read data
bits come back to one selection, so the ring logic belongs at the ring's
centre, where its longest bus is 1.8 mm. It sits 200 um west of the centre,
pulled by the long filter that takes its read data. The 48 bits of pixel
pairs cross 1.8 mm from the west pins and the 32 merged bits 1.7 mm to the
east pins whichever side of the band the input and merge units take, since
the ring and both filters need the pixel pairs and the merge needs both
filters. Placement found 580 nets over 500 um long, which the repair
buffers. These long nets are what antenna repair and slew repair work on,
and they meet their port budgets, so no unit is given a region.

The power grid uses met1 rails, met4 vertical straps and met5 horizontal
straps. The met5 straps run over the SRAMs and join their met4 rings. The grid
is fed at both the west and east ends of every met5 strap, and the static drop
must stay within 3% per rail with 5 mW counted for each SRAM. Signals route on
met1 to met5.

Test
----

Every flop becomes a mux-D scan flop. There are eight chains on ``pix_clk`` and
one on ``pclk``, stitched by location, with no chain crossing clocks or ending
on a synchronizer's first stage. ``scan_mode`` holds the reset synchronizers
bypassed and ``scan_en`` opens the clock gates. In ``shift`` both clocks run at
50 ns with ``scan_en`` and ``scan_mode`` at 1, and in ``func`` both are 0.

Motion loop proof
-----------------

The restructured loop and the loop as first written are proved equal by
sequential equivalence from a common reset state, the method of
"时序逻辑等效性的RTL设计和验证流程介绍" (Introduction to the RTL design and
verification flow with sequential equivalence), section 设计验证 (design
verification). A restructured pipeline needs this kind of proof rather than
a combinational one, as "别再手动对比RTL和网表了!用Formality做形式等价验证(FEV)的完整避坑指南"
(Formality formal equivalence verification guide) states in section 3.1
流水线重组验证 (verifying pipeline restructuring). ``make prove-loop`` builds
a miter of the two loops with Yosys for each configuration (``INPUT_STAGES``
0 for the short filter, 1 for the long one), checks 12 clocks from reset, and
then closes the proof by induction in at most 4 steps. An induction that does
not close in 4 steps counts as a failure. Counterexamples are written to
``build/formal``.

ECO revision
------------

The ECO revision adds the cross-exposure motion link that the interface
document specifies (section ECO revision). The link waits for the customer's
image-quality approval on LED-flicker scenes, so both revisions ship. The
base sources stay as they are and still build the frozen database. The RTL,
model, generator and proof changes of the ECO are kept as one patch,
``eco/motion_link.patch``, which make applies to a copy of the tree in
``build/eco/tree``.

Implementation
~~~~~~~~~~~~~~

The link lands in the long filter's motion loop. The loop already passes two
table selects in series, ``m(2k) = T0[m(2k-1)]`` and ``m(2k+1) = T1[m(2k)]``,
and the ECO places a 2-to-1 select after each of them that passes the short
state in place of the table entry. The short filter loads its loop register
at ``t + 8``, a clock before the long filter at ``t + 9``, so both short
states of the pair are in registers while the long loop runs (design review,
finding 8).

The knee comparisons work on registered values outside the loop. The long
filter carries the current pixel no further than ``t + 1``, so at ``t + 8``
the pixel is taken as ``h + (c - h)`` from the taps of its history and
difference delay lines, which hold the pair at that edge, and compared with
the shadow knee. The sum is never formed. The pixel is above the knee when
``h + d - k - 1`` is not negative, so each lane adds ``h``, ``d`` and
``~k`` in carry-save form (one parity and one majority gate a bit) and
resolves only the carry into the sign bit. That carry runs through
majority gates in two halves of six bits, the upper half once for each
carry out of the lower half, and the lower half's carry picks the result.
A ripple through all twelve bits left the loop 4.7 ns short at ss on
placement estimates, with each majority gate taking about 0.7 ns, and a
four-level prefix tree cost 36 more cells than the two halves. Each lane's result is gated with the shadow enable and drives that
lane's select. The comparisons add no flops.

The ECO adds two flops: ``u_apb.control_link`` on ``pclk`` (CONTROL bit 1,
behind the CONTROL clock gate) and ``u_config.cfg_link`` on ``pix_clk``, its
shadow, loaded at ``cfg_load`` with the other shadow registers. The copy is a
qualified crossing like the rest of the configuration. The latency stays at
16 clocks.

The patched RTL keeps the two table selects, the second state's hold and
the link selects after them as named nets. The ECO stage finds the base's
own nets for the first select and for the hold by simulation and proves
each by SAT, moves their logic onto a new net, and lets the link select
drive the old net and every load on it. The second table select and both
state registers then need no copy. This takes the patch from 223 cells,
where the loop's cones were copied, to 168 cells and the two flops
(``eco/eco_cones.py`` on the route-10 and route-11 databases).

The measured size of the change, laid out on repair-10's database (run
link-35, ``make eco-cell-functions``, and release 1.2's link-36, which
is the same layout), is 244 of the 250 cells that it may
add, move or resize:

======================================================  =====
function                                                cells
======================================================  =====
knee comparisons (74 and 64 for the two lanes)          138
link gating and the link selects after the table        14
selects
``control_link``, ``cfg_link``, the copy's load mux     4
and the read-back gate
inverters on the nets that the link selects take over   13
buffers for new loads of far nets (17 for the short     64
filter's state, 19 for the knee bits, 25 for the
history taps, 3 others)
timing repair buffers                                   7
base cells resized (2) and moved (2)                    4
======================================================  =====

The comparisons are most of it, and the buffers the rest: the short
filter's state lies 1.2 mm from the long loop, the knee bits 300 to 400 um
from the comparisons, and a history tap 150 to 390 um from the difference
tap of its bit.

Building and checking the revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every target below starts from ``make eco-tree``, which rebuilds
``build/eco/tree`` from the checkout.

==============================  ==============================================================
command                         what it does
==============================  ==============================================================
``make eco-tree``               Copies ``rtl``, ``model``, ``tb``, ``formal``, ``tests`` and
                                ``design.json`` into ``build/eco/tree`` and applies the
                                patch. It fails when a hunk does not apply without fuzz.
``make eco-patch``              Writes the patch again from an edited ``build/eco/tree``.
                                After a change to the base, ``make eco-tree eco-patch``
                                carries the patch over.
``make eco-cases``              Builds the patched model and writes ``tests/eco_cases``.
``make eco-cases-check``        Regenerates every case with the patched model and compares
                                it with the committed cases.
``make eco-bench``              Runs every base run with the link off and the ECO run on the
                                patched RTL.
``make eco-faults``             Plants ten faults in the link, one at a time, and requires
                                the ``motion_link`` run to fail on each. ``ECO_FAULTS``
                                picks some of them by name.
``make eco-prove-loop``         Proves the patched loop equal to the patched chained loop.
``make eco-prove-loop-fault``   Wires the even pixel's select to the odd short state and
                                requires the proof to fail.
``make eco-test``               Runs the function checks of
                                ``signoff/kangaroo_tnr_eco.toml``.
==============================  ==============================================================

The sign-off configuration of the revision, ``signoff/kangaroo_tnr_eco.toml``,
reads ``build/eco/tree/design.json``, so you run ``make eco-tree`` before
``signoff run``.

Cases and runs
~~~~~~~~~~~~~~

The patched generator writes two cases to ``tests/eco_cases``. The
``motion_link`` case sends 16 frames of 256 pixels at stagger 1. Its rows hold
four bands of 64 pixels: a flickering LED (saturated long pixels over short
pixels that switch on and off from frame to frame), long pixels within two of
the knee in every pairing of the two lanes, a long block that moves, mostly
below the knee, over a still short exposure, and random long pixels over a
still short exposure, so that every knee decision shows in the long motion
state. The link is
off in frames 0 and 1, on in frames 2 to 5 with the knee raised from 2048 to
3000 in frame 5, off in frame 6 and on again from frame 7. In frame 3 a write
to CONTROL is refused while an update is pending. ``pix_rst_n`` falls in
frame 8 with the link on, and an access follows its release at once. The
block ignores frame 9, which starts at the first edge after the release, runs
frame 10 on the reset values and takes the link again from frame 11.
``presetn`` falls in frames 12 and 15 while the pixel side keeps its link.
The first release is followed by an access in its first cycle, and the
second by none for 300 clocks, with bit 1 of the last write data set, so that
only the reset can clear the bit. In the model's count, 4,919 long pixels
take the short state, 4,266 of them with a change, and 1,315 pairs have one
pixel above the knee and the other not.

The second case is the revision's own ``missing_rows``. That run writes 0x3
to CONTROL and reads it back, which gives 3 in the ECO revision and 1 in the
base. All other base cases come out of the patched model byte for byte with
the link off, and ``make eco-cases-check`` holds them to that.

The sign-off bench takes at most twelve runs, so the revision's
``design.json`` lists the base's sign-off runs without ``gaps``, with
``missing_rows`` from ``tests/eco_cases``, and adds ``motion_link``.
``gaps`` is left out because the ECO does not touch the ring, whose
stagger 0 rows ``read_ahead_sweep`` also runs, and ``make eco-bench`` still
runs it with all other base runs.

The faults of ``make eco-faults`` cover the selects (the even select fed
from the odd short state, the odd select left out, the odd table select fed
from the unlinked even state), the comparisons (true at the knee, the odd
lane's taken from the even lane, taps a clock early, the enable ignored) and
the register (copy, read back and reset value). The reset value of the shadow ``cfg_link`` is left
out, because no output can show it. After ``pix_rst_n`` history stays off
until the next copy, which loads the bit, and without history both
exposures pass through the same motion states.

Results
~~~~~~~

========================================  ====================================================
check                                     result
========================================  ====================================================
``make eco-cases-check``                  14 base cases byte for byte, 2 ECO cases match
``make eco-bench``                        16 of 16 runs pass, latency 16 clocks for every pair
``make eco-test`` (12 runs)               coverage 100% of 740 lines and 426 branches,
                                          mutants 30 of 30 and 20 of 20 caught
``make eco-faults``                       10 of 10 faults caught by the ``motion_link`` run,
                                          on the carry-select comparison
``make eco-prove-loop``                   both configurations pass, bounded and by induction
``make eco-prove-loop-fault``             counterexample from reset in both configurations
========================================  ====================================================

None of the mutants that sign-off drew lies in the link logic, which is why
the faults above were planted by hand. The layout of the revision and its
checks are recorded in ``runs/eco-layout.rst``.
