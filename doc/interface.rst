Kangaroo-TNR interface
======================

This document gives what is seen at the ports and registers of
``kangaroo_tnr``. It is written so that you can verify the block from it
alone. The arithmetic of the filters and the merge is in the specification
(``doc/plan.rst``, section Processing).

Ports
-----

Every input and output is registered next to its pin. No combinational path
runs from an input to an output. Budgets count from the mean clock arrival at
the registers.

Pixel input (west, ``pix_clk``, input budget 6.0 ns)

=====================  ====  =====  ================================================
port                   dir   width  meaning
=====================  ====  =====  ================================================
``pix_clk``            in    1      Pixel clock, 75 MHz.
``pix_rst_n``          in    1      Pixel side reset, active low, asynchronous assert.
``pix_in_valid``       in    1      A beat is present.
``pix_in_data``        in    24     Pixel pair: bits 11:0 pixel 2k, 23:12 pixel 2k+1.
``pix_in_short``       in    1      1 for a short-exposure row, 0 for a long one.
``pix_in_row``         in    10     Row index within the frame.
``pix_in_start``       in    1      First beat of a row.
``pix_in_end``         in    1      Last beat of a row.
=====================  ====  =====  ================================================

Merged output (east, ``pix_clk``, output budget 5.3 ns)

=====================  ====  =====  ================================================
port                   dir   width  meaning
=====================  ====  =====  ================================================
``mrg_out_valid``      out   1      A merged pair is present.
``mrg_out_data``       out   32     Bits 15:0 pixel 2k, 31:16 pixel 2k+1.
``mrg_out_row``        out   10     Row index of the short row.
``mrg_out_start``      out   1      First pair of the row.
``mrg_out_end``        out   1      Last pair of the row.
=====================  ====  =====  ================================================

History streams (north, ``pix_clk``, 7.3 ns both ways). There is one set for
each exposure, ``<e>`` being ``long`` or ``short``.

=========================  ====  =====  ============================================
port                       dir   width  meaning
=========================  ====  =====  ============================================
``hist_in_<e>_valid``      in    1      DMA offers a word of the previous frame.
``hist_in_<e>_data``       in    32     History word (format below).
``hist_in_<e>_ready``      out   1      Block takes the word; driven from a register.
``hist_out_<e>_valid``     out   1      Block offers a word of the current frame.
``hist_out_<e>_data``      out   32     History word.
``hist_out_<e>_ready``     in    1      DMA takes the word; goes only into a register.
=========================  ====  =====  ============================================

APB (south, ``pclk``, 16 ns both ways): ``pclk``, ``presetn``,
``apb_paddr[11:0]``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``,
``apb_pwdata[31:0]``, ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``.
``pclk`` must not run faster than ``pix_clk``.

Scan (south): ``scan_en``, ``scan_mode``, ``scan_in[8:0]`` and
``scan_out[8:0]``. Hold ``scan_en`` and ``scan_mode`` at 0 in functional use.
``scan_out`` is 0 in the RTL, where the chains are not yet stitched, and in
the netlist it carries the last flop of its chain, which has no meaning in
functional use. Chains 0
to 7 shift on ``pix_clk`` and chain 8 on ``pclk``. In shift mode the tester
has 20 ns (40% of the 50 ns shift period) on each side of the block, on the
scan inputs, outputs and both test controls.

A word moves on a stream at each rising edge of ``pix_clk`` at which
``valid`` and ``ready`` are both high. The block does not require ``valid``
to stay high until the word is taken.

History word
~~~~~~~~~~~~

=======  ==================================
bits     content
=======  ==================================
11:0     pixel 2k
23:12    pixel 2k+1
27:24    motion count of pixel 2k
31:28    motion count of pixel 2k+1
=======  ==================================

Registers
---------

Addresses are byte addresses on ``apb_paddr``. Every register is 32 bits wide,
and unused bits read as 0. The configuration registers are CONTROL, ROW_WIDTH,
STAGGER, RATIO, THRESHOLD, MERGE, FRAME_HEIGHT and KNOT0 to KNOT16.

=========  ==============  ======  ========================================================
address    register        access  fields (reset value)
=========  ==============  ======  ========================================================
0x000      CONTROL         RW      [0] history enable (0). [1] motion link enable (0) in
                                   the ECO revision (see `ECO revision`_). In the base
                                   revision bit 1 is reserved, so it reads 0 and ignores
                                   writes.
0x004      UPDATE          RW      [0] request (0). [1] acknowledge, read only (0).
0x008      ROW_WIDTH       RW      [10:3] width in units of 8 pixels (160, that is 1,280
                                   pixels). [2:0] read 0.
0x00C      STAGGER         RW      [2:0] stagger in rows (4).
0x010      RATIO           RW      [8:0] exposure ratio, unsigned 5.4 (0x100, that is 16.0).
0x014      THRESHOLD       RW      [7:0] thr0 (0x10), [15:8] thr1 (0x20), [23:16] thr2
                                   (0x40), each unsigned 4.4.
0x018      MERGE           RW      [11:0] knee (3072), [23:16] slope (16), [27:24] motion
                                   limit (8).
0x01C      FRAME_HEIGHT    RW      [9:0] short rows in a frame (960).
0x040+4i   KNOT\ *i*       RW      [9:0] knot *i*, for *i* = 0 to 16 (16 + 4 *i*).
0x100      STATUS          RO      Sticky flags, see below.
0x104      STATUS_CLEAR    RW      Write: [6:0] flags to clear. Read: [6:0] flags being
                                   cleared, [8] clear busy.
=========  ==============  ======  ========================================================

============  =================================================================
STATUS bit    set when
============  =================================================================
0             A long-exposure pair had no history word (underrun).
1             A short-exposure pair had no history word (underrun).
2             A long-exposure write-back word was dropped (overflow).
3             A short-exposure write-back word was dropped (overflow).
4             Row order error: a long row starts more than STAGGER rows ahead of
              the next short row, a short row's index is not the expected one, or
              a frame starts again before its last short row.
5             Row length error: a gap inside a row, a row with another number of
              pairs than ROW_WIDTH/2, a start inside an open row, or a beat
              outside a row.
6             Pixel side reset. Set by ``pix_rst_n`` and cleared only through
              STATUS_CLEAR.
============  =================================================================

ROW_WIDTH must lie between 64 and 1,280 pixels, FRAME_HEIGHT between 1 and
1,023 rows and STAGGER between 0 and 4. Other values are stored as written and
give unspecified results.

APB transfers
~~~~~~~~~~~~~

The slave has no wait states. ``apb_prdata`` and ``apb_pslverr`` are
registered at the setup phase (``apb_psel`` high, ``apb_penable`` low) and hold
through the access phase. A write takes effect at the end of the access phase.
``apb_pready`` is low while ``presetn`` is asserted and until the register
file has taken its reset values (see `Resets`_), and high otherwise.

``apb_pslverr`` is 1, and a write changes nothing, in two cases: an address
that the table does not list (unaligned addresses included), and a write to a
configuration register while the update request or its acknowledge is high. A
write to STATUS_CLEAR while the clear is busy is refused in the same way. Reads
of listed addresses never fail, and a write to STATUS is taken without effect.
The response and the write decision are both fixed at the setup phase. A
transfer that waits for ``apb_pready`` takes them from the registers as they
are in the clock before ``apb_pready`` rises. A read of STATUS_CLEAR returns
the mask while the clear is busy and 0 otherwise.

Configuration update
~~~~~~~~~~~~~~~~~~~~

The pixel side works on shadow copies of the configuration registers. To change
the configuration:

1. Write the configuration registers.
2. Write 1 to UPDATE[0].
3. Wait until UPDATE[1] reads 1. The copy is then done.
4. Write 0 to UPDATE[0] and wait until UPDATE[1] reads 0.

The pixel side serves a request at the copy point of the next frame, 24 clocks
after the edge at which the frame's first beat is sampled. At that edge every
configuration register is copied into the shadow set, and the acknowledge
rises. When a frame starts less than 24 clocks after the previous one, a
pending request is served at the copy point of either frame. A request must
reach the pixel side before the copy point to be served in that frame; it takes
three ``pix_clk`` edges through the synchronizer. The new values apply from the
clock after the copy point. Pairs of the previous frame have all left the
filter and merge pipeline by then, and the frame's first short row cannot start
earlier, because a row has at least 32 pairs.

While STATUS bit 6 (pixel side reset) is set, the pixel side acknowledges every
request at once without copying, so the handshake always returns to idle.
After a pixel side reset, software restarts the DMA, clears bit 6 and repeats
the update.

Software must not withdraw the request before the acknowledge reads 1. If it
does, a copy may still happen at the next copy point. A copy with CONTROL[0] = 0
flushes the prefetch FIFOs even when history is already off.

Clearing status
~~~~~~~~~~~~~~~

A write to STATUS_CLEAR starts a four-phase handshake that carries the mask to
the pixel side, which clears the flags that the mask names and acknowledges.
The clear is busy until the acknowledge has fallen again. A flag that is set
on the same clock as it is cleared stays set. Software reads STATUS after the
clear is no longer busy. A flag reaches STATUS about three ``pclk`` edges
after it is set.

Rows and frames
---------------

The receiver sends a row's beats on consecutive clocks, from the beat with
``pix_in_start`` to the beat with ``pix_in_end`` (one beat can carry both).
Each beat carries one pixel pair, so a row of ROW_WIDTH pixels has ROW_WIDTH/2
beats. ``pix_in_short`` and ``pix_in_row`` are read from the start beat.

A frame starts with a long-row start beat of row index 0 (the frame start). The
rows of a frame arrive as L(0) to L(d), then S(0), L(d+1), S(1), and so on, and
end with the short rows that remain, where ``d`` is STAGGER. The short row of
index ``r`` is paired with the long row of index ``r`` of the same frame. Each
short pair is merged with the long pair at the same position, and one merged
pair leaves the east pins LAT clocks after the short pair was sampled at the
west pins. LAT is one fixed value, the same for every pair.

A pair counts when it is sampled inside a frame, inside a row and at a
position below ROW_WIDTH/2. Only counted pairs of short rows are merged, and
only those of normal short rows (see `Ring order`_) take history words and
give write-back words. Only short rows produce merged output.
``mrg_out_row`` is the short row's index, ``mrg_out_start`` marks its first pair and ``mrg_out_end`` its last.
While ``mrg_out_valid`` is low, ``mrg_out_start`` and ``mrg_out_end`` are low
and ``mrg_out_data`` and ``mrg_out_row`` hold the last pair's values. After a
pixel side reset and until the first pair, ``mrg_out_data`` and
``mrg_out_row`` are unspecified.

Gaps and row lengths
~~~~~~~~~~~~~~~~~~~~

A clock without a beat while a row is open is a gap, even when no beat of the
row follows. A gap sets STATUS bit 5. The window treats it as a row edge (edge
pixels repeat), no pair is sent for it, and the pairs around it keep the fixed
latency. The motion state carries across the gap.

A row of another length sets STATUS bit 5 too. In a short row, pairs beyond
ROW_WIDTH/2 are dropped: they give no merged pair and no history traffic, and
the pair at position ROW_WIDTH/2 - 1 carries ``mrg_out_end``. A long row is
written only up to ROW_WIDTH/2 pairs. Where a short row is longer than its
long row, the missing long pixels are 0 up to the next multiple of four
pairs, and beyond that they are what the ring slot held before.

The ring is read ahead through its SRAMs, so the first pairs of a long row
reach the ring read no earlier than 7 clocks after its start beat. Let the
long row last written into the slot that a short row reads (see
`Ring order`_) have B beats, and let g clocks lie between its last beat and
the short row's start beat (g is 0 when the start beat follows at once).
For a long row that a start beat ends, g counts from the clock before that
start beat, whatever gap came before it. When B + g is less than 7, the long
pixels of that short row are unspecified, and so are those of every later
short row that reads the slot before a long row writes it again. A long row
of ROW_WIDTH/2 beats always meets this limit, and a shorter one has already
set STATUS bit 5.

A start beat inside an open row ends the open row at its last beat and starts a
new one. No pair of the ended row carries ``mrg_out_end`` unless it is the pair
at position ROW_WIDTH/2 - 1, because the row's last pair has already left when
the start beat shows that the row has ended. A beat outside any row is ignored.

Ring order
~~~~~~~~~~

The block expects the next short row of a frame to have index ``n``, which is
0 after a frame start. A short row reads ring slot ``n mod 5``. A short row of
index ``r`` is handled as follows.

====================================  ==========================================
index                                 outcome
====================================  ==========================================
``r = n``, below FRAME_HEIGHT         Normal row. ``n`` becomes ``r + 1``.
``n < r <`` FRAME_HEIGHT              Rows ``n`` to ``r - 1`` are missing. STATUS
                                      bit 4 is set, the row is merged with the
                                      long row of slot ``n mod 5``, it moves no
                                      history words itself, and the history of
                                      rows ``n`` to ``r`` is skipped (see
                                      `Missing rows`_). ``n`` becomes ``r + 1``.
``r < n``, or ``r`` at least          STATUS bit 4 is set, the row is merged with
FRAME_HEIGHT                          the long row of slot ``n mod 5`` and moves
                                      no history words. ``n`` stays as it is.
====================================  ==========================================

A long row whose index exceeds ``n`` + STAGGER sets STATUS bit 4 and is
written all the same.

History streams
---------------

History has three states. After reset it is off. A copy with CONTROL[0] = 1
turns it from off to write-only at the copy point and leaves write-only and on
as they are. The next frame start turns write-only into on at the edge after
the frame start beat was sampled, and a short pair sampled at that edge is in
the on state. A copy with CONTROL[0] = 0 turns it off; the prefetch FIFOs are
then emptied, the skip and filler counts are cleared, and words that the
write-back FIFOs hold are still sent.

=============  ===================================  =====================================
state          prefetch (``hist_in``)               write-back (``hist_out``)
=============  ===================================  =====================================
off            ``ready`` low, nothing taken         nothing written
write-only     ``ready`` low, nothing taken         current pixels, motion counts 15
on             one word per short pair              filtered pixels and motion states
=============  ===================================  =====================================

In the on state, each frame moves exactly FRAME_HEIGHT x ROW_WIDTH/2 words
on each stream and exposure, and in the write-only state on the write-back
streams, whatever rows the receiver loses. A normal short row moves its
ROW_WIDTH/2 words as its pairs stream. Both exposures' streams run in
lockstep with the short row, because the long row is read from the ring as
the short row arrives.

A short row that moves no history words (see `Ring order`_) treats its
counted pairs as in the off state: they use no history (``h = c``,
``hc = 15``), take no prefetch words, set no underrun flag and give no
write-back words.

The streams carry no frame marker, so the DMA must start both streams of an
exposure at the first word of a frame while history is off. To restart the
DMA or to change ROW_WIDTH or FRAME_HEIGHT, turn history off with an update,
make the change, and turn history on with a later update. The copy that turns
history off empties the prefetch FIFOs, so words that the DMA sent ahead for
a frame that no longer uses them are never taken by a pair.

Missing rows
~~~~~~~~~~~~

When short rows are missing, the history of the missing rows is skipped on
the prefetch streams and written as filler words on the write-back streams,
so that the next rows take and give the words of their own positions. Let
``m`` be the number of rows to skip:

* At the start beat of a short row with ``n < r <`` FRAME_HEIGHT, ``m`` is
  ``r - n + 1``, the missing rows and the row itself.
* At a frame start beat that ends a frame, ``m`` is FRAME_HEIGHT ``- n``,
  the rows that the frame did not deliver, when ``n`` is below FRAME_HEIGHT.
  STATUS bit 4 is then set, in every history state. Every frame start ends
  a frame except the first one after a pixel side reset, and FRAME_HEIGHT is
  the value in force at the frame start beat.

When the beat was sampled at edge ``s`` in the on state, the skip count rises
by ``m`` x ROW_WIDTH/2 at edge ``s + 1``. When it was sampled in the on or the
write-only state, the filler count rises by ``m`` x ROW_WIDTH/2 at edge
``s + 12``. The rules of the two FIFOs below then discard the skipped words
as they arrive and write the fillers where the write-back stream has room.
The row that follows missing rows, and often the next one, therefore gets no
history of its own.

Each stream can owe at most 2,097,151 words (skipped or filler words not yet
worked off). Beyond that the streams lose their alignment until history is
turned off and on again.

Prefetch FIFO
~~~~~~~~~~~~~

Each prefetch FIFO stores up to 512 words. ``hist_in_<e>_ready`` is high in
the clock after edge ``e`` when history is on and the FIFO holds fewer than
512 words after that edge. Every word taken is stored.

The FIFO acts for a pair one edge after the pair was sampled, with the counts
as they stand after the pair's own edge. A stored word is available to a pair
sampled at edge ``t`` when it was taken at edge ``t - 4`` or earlier. The FIFO
also keeps a skip count, which is zero after reset. At each edge ``t + 1``:

* If a counted short pair was sampled at ``t`` in the on state, it takes the
  head word when the skip count is zero and a word is available. Otherwise it
  underruns: it uses no history (``h = c``, ``hc = 15``), the skip count rises
  by one, the STATUS flag of the exposure is set, and if the skip count was
  above zero and a word is available, the head word is discarded and the skip
  count falls by one.
* If no such pair was sampled at ``t``, and the skip count is above zero and a
  word is available, the head word is discarded and the skip count falls by
  one.
* If the beat sampled at ``t`` was the end beat of a normal short row, the
  skip count also rises by the number of pairs that the row lacked against
  ROW_WIDTH/2.
* The skip count also rises for missing rows, as given above.

When a start beat sampled at edge ``s`` ends a normal short row, the skip
count rises by the number of pairs that the ended row lacked at edge ``s``
itself, so the start beat's own pair is served with it.

A word that arrives late after an underrun is therefore discarded, and the
following pairs take the words of their own positions.

Write-back FIFO
~~~~~~~~~~~~~~~

Each write-back FIFO stores up to 512 words, counted from the edge at which a
word enters until the edge at which ``hist_out`` takes it. The word of a short
pair sampled at edge ``t`` is presented at edge ``t + 12``. The FIFO also keeps
a filler count, which is zero after reset. At each edge ``u``, with the counts
as they stand before the edge:

* A presented word is dropped when the FIFO holds 512 words: the filler count
  rises by one and the STATUS flag of its exposure is set. Otherwise, when the
  filler count is above zero, a filler word (``32'hFF00_0000``) enters in its
  place and the presented word is dropped, leaving the filler count as it was.
  Otherwise the word enters.
* At an edge without a presented word, when the filler count is above zero and
  the FIFO holds fewer than 512 words, a filler word enters and the filler count
  falls by one.
* At edge ``e + 12``, where ``e`` is the edge of a normal short row's end
  beat, the filler count rises by the number of pairs that the row lacked
  against ROW_WIDTH/2. For a normal short row that a start beat sampled at
  edge ``s`` ends, it rises at edge ``s + 11``.
* The filler count also rises for missing rows, as given above.

``hist_out_<e>_valid`` is high in the clock after edge ``u`` when the FIFO holds
a word that entered at edge ``u - 4`` or earlier, and ``hist_out_<e>_data`` is
then the oldest such word. Words leave in the order in which they entered.

Resets
------

Each reset is asserted asynchronously and released through two flops on its own
clock, so the logic behind it leaves reset at the second rising edge of its
clock after the pin rises. A port accepts no transfer while the logic behind
it is in reset.

``pix_rst_n`` resets the pixel side alone. During it, ``hist_in_*_ready``,
``hist_out_*_valid`` and ``mrg_out_valid`` are low, and beats are ignored.
Pairs in the pipeline are lost, both kinds of FIFO are emptied, the skip and
filler counts are cleared, history is off, the shadow registers take their
reset values and STATUS bits 0 to 5 are cleared. Bit 6 is set. The ring keeps
its contents, except the last two groups of four pairs of a long row whose last
beat was sampled within 6 clocks before ``pix_rst_n`` falls. Those groups are
unspecified. For a long row that a start beat ends, the clocks count from the
clock before that start beat, and every beat of a later long row of the same
slot that is sampled in that time adds a clock. The groups are also unspecified
when their long row is still open as ``pix_rst_n`` falls. Beats sampled at
the first two rising edges after ``pix_rst_n`` rises are ignored, and from the
third edge on the block waits for a frame start and ignores every beat before
it without setting a flag. The APB side keeps running, and a pending update is
acknowledged without a copy, as above.

``presetn`` resets the APB side alone. The pixel side keeps running on its
shadow registers. ``apb_pready`` is low during the reset. The update request
and the status clear are withdrawn at once, but the configuration registers
take their reset values only once both handshakes are idle, because the pixel
side may be copying them. A copy can still happen at a copy point up to three
``pix_clk`` edges after ``presetn`` falls, with the values written before it.
``apb_pready`` rises on the seventh ``pclk`` edge after the release, or later
while an acknowledge is still high. A transfer started in the first ``pclk``
cycle after the release waits for ``apb_pready``.

A status clear that is in flight when ``pix_rst_n`` is asserted, or written
while it is low, is acknowledged after the release without clearing, so the new
bit 6 is kept.

Test mode
---------

``scan_mode`` at 1 bypasses both reset synchronizers, so the logic behind each
reset follows its pin directly. It is in reset while the pin is low, and a beat
sampled at the first rising edge after the pin rises is taken. ``scan_en`` at
1 makes every flop load its scan input and opens every clock gate. Both are 0 in
functional use, and the chains are described in the specification (Test).

When requests meet
------------------

==========================================  ==================================================
case                                        outcome
==========================================  ==================================================
Ring slot written and read on one clock     Cannot happen on one word: a slot is read ahead
                                            only behind its writer.
Long row reaches a slot not yet read        The row is written (the old row is lost). STATUS
                                            bit 4 is set when the row is more than STAGGER
                                            rows ahead of the next short row.
Prefetch FIFO full and a word offered       ``ready`` is already low, so it is not taken.
Prefetch FIFO empty at a pair               Underrun, as above.
Write-back FIFO full at a presented word    The word is dropped and a filler follows later.
Write-back FIFO empty                       ``hist_out_<e>_valid`` is low.
Update request against a frame start        A request seen before the copy point is served
                                            at that frame; a later one at the next frame.
APB write during an update                  Configuration writes are refused with
                                            ``apb_pslverr``; UPDATE and STATUS_CLEAR writes
                                            are taken.
Status flag set on the clock of its clear   The flag stays set.
``pix_rst_n`` alone                         As under Resets; the APB side is unaffected.
``presetn`` alone                           As under Resets; the pixel path is unaffected.
Both resets                                 Each side behaves as it does alone.
==========================================  ==================================================

Latency
-------

LAT, from a short pair at the west pins to its merged pair at the east pins,
is 16 clocks: a pair sampled at edge ``t`` leaves the east pin registers at
edge ``t + 16``. It is the same for every pair, slot, stagger and
configuration, and it was fixed at RTL freeze. The register table that makes
it up is in the specification (Pipeline and latency).

ECO revision
------------

The block is built in two revisions. Everything above describes the base
revision. The ECO revision adds a motion link between the exposures for
scenes such as a flickering LED, where the long exposure saturates and only
the short exposure sees the change. Its ports, latency and other registers
are those of the base revision.

Motion link
~~~~~~~~~~~

While the link is on, a long-exposure pixel whose current value lies above
the knee takes the motion state of the short-exposure pixel at the same
position. Here ``c`` is the long pixel as it enters the long filter (the pixel
read from the ring), ``knee`` is the knee field of MERGE, and ``F``, ``w`` and
``hc`` are those of the specification (section Motion state)::

    mL(x) = mS(x)                        if the link is on and c(x) > knee
    mL(x) = F(mL(x-1), w(x), hc(x))      otherwise

A pixel at the knee is not linked. The linked state stands for the long state
everywhere it is used: in the long blend, in the motion field of the long
history word, in the merge, and as the previous state of the next long pixel
in the row. When only pixel 2k of a pair lies above the knee, pixel 2k+1
therefore starts from mS(2k). The short exposure is not affected, and with
the link off both exposures are filtered exactly as in the base revision.

Switching the link
~~~~~~~~~~~~~~~~~~

CONTROL bit 1 is a configuration field and follows the rules of the others.
It resets to 0, reads back as written, and a write to CONTROL while the update
request or its acknowledge is high is refused with ``apb_pslverr`` and changes
neither bit. A new value reaches the pixel side only through a configuration
update, at the copy point of a frame, so the link is switched between frames
and uses the knee that was copied with it. After ``pix_rst_n`` the link is off
until the next copy. ``presetn`` clears bit 1 with the other registers, while
the pixel side keeps the link that it last copied.

