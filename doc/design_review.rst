Design review
=============

Before design work, the first draft of the specification was reviewed
against the requirements alone. The review worked concrete cases through it
and found nine faults, each with its failing case (findings 1 to 9). A second
review of the specification, after the first layout, read the requirements
and the architecture again and gave five more cases (findings 10 to 14).
Finding 15 came from a directed probe of short long rows during the
mutant work. Findings 16 and 17 came from probes of short rows at stagger 1
after finding 15, and were kept as failing bench cases until the row reorder
was changed for them. While that RTL was drafted, its new text in the
specification (Ring writes and read-ahead) was reviewed against the
interface's sections Gaps and row lengths and Ring order by a reviewer with
no part in it, working cases at the limits. That review gave findings 18 to
21, and three wording faults that were fixed in the text (the zero words of
one-beat rows across a frame start, the state after a pixel side reset, and
which start beat issues a row's word 3). The text was fixed, and the RTL
checked against it, before the RTL was committed. Each finding was run as a
directed test, a timing check or a model run on the design as it stood. Findings 10 to 12 were
already handled by the specification and passed unchanged; findings 13 and
14 failed and were fixed. Every fault is fixed in the specification. The
last column names the test run (``+test=NAME`` of the testbench) or the
flow step that covers it. The ECO revision adds its own bench run, faults
and loop proof for finding 8.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A gap of one clock inside a short row. With W = 5, pixel 199 needs
       pixels up to 201, so the window either pairs pixel 199 with an empty
       slot or the pipeline waits and the latency changes.
     - high
     - Rows arrive on consecutive clocks by contract. A gap is flagged, the
       window treats it as a row edge, no pair is sent for it and the latency
       stays fixed. The model follows the same rule.
     - ``gaps``: gaps inside long and short rows, bit exact, STATUS bit 5
       read back.
   * - 2
     - The long row of S(r) sits in the east-most ring SRAM. Read requests,
       the SRAM's two edges, capture and unpack put the ring read on the
       latency path (19 clocks for W = 5) with a slot-dependent arrival.
     - medium
     - The next short row's slot is read ahead into a buffer beside the long
       filter and kept topped up, the prefetch FIFOs hold their head words at
       the filters, and wires get registers only where delay needs them.
     - ``slots``: all five slots at stagger 0 and 4, one latency for every
       pair; the latency table in the specification.
   * - 3
     - Stagger 0, back-to-back frames. A copy at the frame start changes the
       configuration under the last pairs of the previous frame.
     - medium
     - The copy waits 24 clocks after the frame start, when no pair of the
       previous frame is in the pipeline and before any short row can start.
     - ``config_frames``: back-to-back frames with a changed configuration.
   * - 4
     - ``pix_rst_n`` pulses with an update pending. The pixel side either
       copies a stale configuration with history on, or never acknowledges,
       so every later write gets PSLVERR.
     - high
     - A sticky pixel-side reset flag. While it is set, every request is
       acknowledged without a copy. Software restarts the DMA, clears the flag
       and repeats the update.
     - ``pix_reset``: the reset in each of the four handshake phases in
       mid-traffic, a beat and an APB access right after each release.
   * - 5
     - ``presetn`` falls 20 ns before a frame start with an update pending. The
       registers clear while the synchronized request is still high, so the
       pixel side copies reset values or bits in change.
     - medium
     - The configuration registers take their reset values only once both
       handshakes are idle, and ``apb_pready`` stays low until then.
     - ``apb_reset``: ``presetn`` falling in each clock from four before to
       four after a frame start, an access right after each release.
   * - 6
     - The DMA holds ``hist_in_long_valid`` low for a whole short row. Late
       words become the next row's, and every later pixel is filtered against
       a pixel 256 columns away.
     - medium
     - Every row moves exactly ROW_WIDTH/2 words each way. Missing words are
       counted and discarded when they arrive, dropped write-back words are
       replaced by filler words, and rows of another length are padded or cut.
     - ``underrun`` and ``writeback_stall``: stalls of 513 and 640 clocks on
       each stream and a short row of 1,270 pixels, following rows bit
       exact.
   * - 7
     - After reset, software turns history on. The first frame blends toward
       whatever the frame store holds.
     - medium
     - History is turned on in two steps. The first enabled frame only writes
       back, and prefetch and filtering start with the next one.
     - ``history_start``: the first three frames after the enable, bit exact.
   * - 8
     - With the ECO's link on, L(2k) above the knee and L(2k+1) below it, the
       loop must give m_L(2k+1) = F(m_S(2k), ...). A loop that only chooses
       between the composed two-step result and m_S(2k+1) cannot.
     - high
     - The loop is two table selects in series, and the short states are
       registered a clock earlier. The ECO adds a 2-to-1 select after each
       table select.
     - ``make prove-loop`` (restructured against chained loop);
       ``make eco-prove-loop`` (restructured against chained loop, both with
       the link), which fails with the select wired to the wrong lane;
       ``motion_link`` on the ECO revision (``make eco-bench``), which
       catches ten planted link faults (``make eco-faults``), among them
       the odd table select fed from the unlinked even state; on the ECO
       layout of link-35 and link-36, the sign-off command's equivalence
       with the patched RTL (signoff-e11, signoff-e12) and ``make eco-prove-link-off``, which
       fails with the link held on (``make eco-prove-link-off-fault``).
   * - 9
     - 2.561 mm2 of macros, 0.45 mm2 of cells and 0.074 mm2 of taps on a
       3,760 by 1,880 um core is 43.6%, and the five bands add up to 1,864 um.
     - medium
     - The core stays 3,760 um wide and its height is derived from the
       synthesized area, shrinking only the logic band.
     - The floorplan script, which measures utilization at the floorplan and
       fails outside 46% plus or minus 1; ``scripts/check_placed.tcl`` in CI.
   * - 10
     - The DMA's ``hist_out_*_ready`` is registered before the block uses it.
       The block then chooses the next output word a clock before it knows
       whether the current one was taken, so a word is lost or sent twice, and
       the frame store is displaced from there on.
     - high
     - The pin's ready enters only the output registers' load enable and the
       counts that follow them, so a word moves exactly when valid and ready
       are high at one edge. No path runs from ready to an output pin.
     - ``writeback_stall`` (ready low for 530 clocks, ready toggling every
       clock), ``random`` (ready jitter), and the bench's check that an
       offered word stays offered and unchanged until it is taken; the port
       budget of 7.3 ns in sign-off timing.
   * - 11
     - History is turned off while the prefetch FIFOs hold 512 words of the
       next frame, and on again later. The old words are taken first, and
       every later pixel is compared with history 1,024 pixels away.
     - high
     - The copy that turns history off empties the prefetch FIFOs and clears
       the skip and filler counts. Software restarts the DMA, and changes
       ROW_WIDTH or FRAME_HEIGHT, only while history is off.
     - ``history_restart``: full prefetch FIFOs at the copy that turns history
       off, DMA restart, history on again, alignment checked word by word.
   * - 12
     - Write-back words 512 to 529 of a row are dropped, then the DMA takes one
       word a clock. If word 530 entered before the fillers, the rest of the
       row would be stored 18 words early.
     - medium
     - While fillers are owed, every presented word is replaced by a filler
       (``32'hFF00_0000``, pixel 0, motion 15), and the owed fillers enter on
       clocks without a presented word, so every word keeps its position.
     - ``writeback_stall``, bit exact against the model.
   * - 13
     - The receiver loses short row 100. S(101) takes the history of row 100,
       every later row of every later frame is filtered against the row above,
       and only counts keep the streams aligned.
     - high
     - A FRAME_HEIGHT register. A short row that skips rows, and a frame start
       before the frame's last short row, skip the missing rows' history words
       and write fillers for them. Rows out of order move no history. STATUS
       bit 4 is set.
     - ``missing_rows``: a row lost in mid-frame, frames ending early, a
       repeated row, a row beyond FRAME_HEIGHT, in the on and write-only
       states, with alignment checked one frame later.
   * - 14
     - The SRAM's view is typical only and was derated by 10%. The kit's cells
       slow by 1.8 times from tt to ss, so a half-cycle read that closes on
       paper could miss in silicon.
     - medium
     - The macro's delays and checks are derated by the kit's measured
       ratios: 2.30 late, 0.42 early (section SRAM timing of the
       specification). Such figures remain estimates.
     - ``make derate-check`` in CI; the SRAM read and write paths in
       sign-off timing.
   * - 15
     - Stagger 0, 128 pixels. A long row of 8 beats, a row length error, is
       followed at once by its short row, in the frame after a frame of six
       rows or in the first frame after a pixel side reset. The merged pair
       at position 4 carries old long pixels of ring slot 0.
     - low
     - A long row start no longer empties the current read-ahead buffer,
       and buffer A leaves reset without read credit. Before, the buffer of
       the short row that had just ended was refilled from the new row's
       slot and took the SRAM read port first, so the next buffer fell 2 to
       5 clocks behind.
     - ``gaps``: long rows of 1 to 8 beats at stagger 0 followed by their
       short row after 0 to 6 idle clocks with B + g of at least 7, the
       frame after a six-row frame and the first frame after a pixel side
       reset, bit exact. Shorter ones are unspecified (interface, Gaps and
       row lengths), and the model refuses a case that would compare them.
   * - 16
     - Stagger 1, 128 pixels. Short row S(1) of 8 beats, long row L(3) of
       1 beat and short row S(2) follow each other without idle clocks.
       S(2) reads ring slot 2, which L(2) filled in full long before, but
       its pairs from position 2 on carry stale long pixels.
     - low
     - The first group of every slot (words 0 to 2) is kept in flops, so a
       short row takes pairs 0 to 3 without a read, and the read port goes
       to the starting row's buffer in its start beat's clock and to the
       current row's buffer in the clocks of its pairs (specification,
       Ring writes and read-ahead). Before, the next slot's buffer was
       given its slot only at the previous short row's start beat and
       needed 5 + P clocks, P being the words the previous row used. A
       third buffer was rejected, since short rows can start two to four
       clocks apart.
     - ``read_ahead_late`` and ``read_ahead_sweep`` (stagger 1, 2 and 4,
       S(n) of 1 to 10 beats, 0 to 6 idle clocks, with and without the long
       row between), bit exact. The released RTL fails both, at pairs 842
       and 61.
   * - 17
     - Stagger 1, 128 pixels. Long row L(0) of 9 beats ends one pair into a
       group, and L(1) of 1 beat follows at once. The full-length S(0)
       should see long pixels of 0 at pairs 9 to 11, but pair 9 carries the
       previous frame's pixels.
     - low
     - Pending zero words are kept for each slot (words 1 and 2 straight in
       the first group's flops, words 4 and 5 in a mask, one further group
       in a record), each SRAM writes its own slot's zeros when the packer
       leaves its port free, and a read waits behind its slot's pending zeros.
       Before, one record served the whole ring and the next part-filled
       word replaced it.
     - ``zero_words_lost`` and the frame starts of ``read_ahead_sweep``
       (long rows of 1 to 10 beats ending inside a group back to back),
       bit exact. The released RTL fails ``zero_words_lost`` at pair 777.
   * - 18
     - Stagger 0, or stagger 4 across a frame start. The next row's buffer
       reads words 3 to 7 of its slot at the current short row's start
       beat, and the long row of that slot arrives afterwards. The review of
       the read-ahead text found that the text let the buffer keep the old
       words.
     - high
     - The text now says what the RTL does: a long row that starts writing
       the next row's slot empties that buffer, and its reads wait behind
       that row's writer.
     - ``gaps`` (stagger 0) and the stagger 0 and resent-row frames of
       ``read_ahead_sweep``, bit exact.
   * - 19
     - FRAME_HEIGHT 7, or the last short rows of a frame missing. At the
       last short row's start the next slot is n mod 5, but the new frame's
       S(0) reads slot 0. The text did not say what a frame start does.
     - high
     - The text now says what the RTL does: a frame start empties the next
       row's buffer and points it at slot 0, and a pixel side reset empties
       both buffers and clears the pending zeros.
     - ``missing_rows``, ``pix_reset`` and the frame-start frames of
       ``read_ahead_sweep``, bit exact.
   * - 20
     - A long row of 1 beat, 6 idle clocks, then a short row whose start
       beat cuts it. The interface counted g from the long row's last
       beat (B + g = 7, specified), while the model ends a cut row in the
       clock before the start beat (g = 0) and refuses the case. The
       part-filled word of a cut row is written only when the start beat
       shows that the row has ended.
     - medium
     - The model was right by the packer's rule, and the interface (Gaps
       and row lengths) now counts g of a cut row from the clock before
       the start beat.
     - The model, which refuses a case that compares such pixels.
   * - 21
     - A long row of 5 beats, then a repeated short row that reads its slot
       2 clocks later (B + g = 5), then S(1) reading the same slot. The
       interface left only the first short row unspecified, and the model
       gives up the slot until a long row writes it again.
     - medium
     - The interface now gives up every later short row that reads the
       slot before a long row writes it again, as the model does.
     - The model, which refuses a case that compares such pixels.
