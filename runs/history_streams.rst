History streams: owed words, the skipped-row queue and the skip count
=====================================================================

Three faults put history words at the wrong stream positions, on inputs that
the interface specifies (sections Missing rows and History streams).

Owed words counted too late
---------------------------

The write-back filler count took the lack of a short row one edge late
(``e + 13`` after its end beat, ``s + 13`` after a skipping short row or a
frame start that ends a frame). The word of the pair sampled in the next
clock was presented at ``e + 13`` and judged with the counts before that
edge, so it entered ahead of the fillers, and every later pair of its row
was replaced by one. The prefetch zero test saw the lack of a row that a
start beat ends only from ``s + 1``, after the start beat's own pair had
been served with a count of zero, so that pair took the head word of the
ended row.

``pixel_input`` now delays the write-back shortfall and skipped rows 11
stages, so the filler count rises at ``e + 12`` and ``s + 12``, and the lack
of a row that a start beat ends joins the delay line one stage later, at
``s + 11``. It also flags that lack in the clock of the start beat
(``prefetch_close_lack``), and the prefetch zero test takes the flag in the
same clock. The reference model follows the interface's new edges.

Queue of skipped rows
---------------------

``history_fifo`` queued skipped rows in an 11-bit ``pending_rows`` in both
branches and moved one row a clock into the 21-bit count. Frame starts that
each owe 1,023 rows wrapped it when three came within about FRAME_HEIGHT
clocks. The queue is now 21 bits.

Skip count below zero
---------------------

The zero test of ``prefetch_close_lack`` let the prefetch FIFO discard the
head word in the clock of a start beat that ends a normal short row with a
lack. When that start beat served no pair of its own (the start beat of a
long row, of the next frame, or of a short row that is not normal), the
discard set ``skip_down`` and was subtracted from ``skip_count`` at the edge
at which the lack arrived through ``prefetch_shortfall``. In the clock
between, ``skip_stepped`` read ``skip_count - 1``. With a lack of one pair
and nothing else owed, that was 2^21 - 1 beside a shortfall of one, the
test found neither term at zero and discarded again, and the count wrapped
to 2,097,151. Both FIFOs then discarded a word at every edge with one
available, and every later pair underran. A lack of two or more kept the
count above zero, and a start beat that served a pair cancelled its
discard with its own miss, so the earlier runs passed.

Such a discard now sets ``lack_charged`` in place of ``skip_down``, and the
shortfall is taken one lower at the next edge. The lack is at least one
pair, so no term of the zero test falls below zero. The three new runs send
a 31-beat short row with no end beat at ROW_WIDTH 64, STAGGER 1 and
FRAME_HEIGHT 4, with no idle clock in the on frame, and end it with the
start beat of L(3) (``owed_one_row_start``), of the next frame's L(0)
(``owed_one_frame_start``) or of S(1) sent again
(``owed_one_repeated_row``). The on frame's history was written in the
write-only state, so its merged pairs and write-back words come out the same
with and without history, and the first word that differs is the next
frame's first pair.

Bench runs
----------

Each run was built by ``make cases`` and run by ``make bench`` against the
RTL before the change (commit ``4e7aec4``) and after it (``85a0916``), and
the first failing word is the bench's own message:

=====================  ==================================  ======================
run                    before                              after
=====================  ==================================  ======================
``owed_end_beat``      hist_out_long word 91 differs       pass
``owed_start_beat``    hist_out_long word 91 differs       pass
``owed_skipped_rows``  hist_out_long word 64 differs       pass
``owed_frame_start``   hist_out_long word 64 differs       pass
``skip_burst``         hist_out_long word 65,344 differs   pass
``gaps``               hist_out_long word 2,020 differs    pass
``pix_reset``          hist_out_long word 4,627 differs    pass
=====================  ==================================  ======================

The runs of the skip count change were run in the same way against the RTL
before it (``aff48b9``) and after it (``27e0f17``):

===========================  ==================================  ======
run                          before                              after
===========================  ==================================  ======
``owed_one_row_start``       hist_out_long word 256 differs      pass
``owed_one_frame_start``     hist_out_long word 256 differs      pass
``owed_one_repeated_row``    hist_out_long word 256 differs      pass
===========================  ==================================  ======

Before the change, the trace of ``owed_one_row_start`` shows both prefetch
FIFOs discarding at ``s + 1``, ``s + 2`` and ``s + 3`` and at each edge
after them, with ``skip_count`` at 2,097,151 after ``s + 3``. Every earlier run of ``make
bench`` passes after the change (23 of 23).

``gaps`` and ``pix_reset`` are older runs whose regenerated cases move
fillers. Two partial repairs were also run to show that each part is
needed:

* Without the prefetch zero-test flag, ``owed_start_beat`` fails at merged
  pair 470 (row 3's first pair in the on state takes row 2's word).
* With the prefetch branch's queue left at 11 bits, ``skip_burst`` fails at
  hist_out_short word 229,152.

In ``owed_frame_start`` S(0) starts one clock after its long row's only
beat, so its long pixels are unspecified. The bench skips the data of the
128 merged pairs and 64 long words that the model marks as depending on
them, and compares their rows and flags.

The cases differ from the text of the fault in one point. In the run with
a short row of 27 beats followed at once by the next short row, the next
row's 32 words do not stand at words 96 to 127. The write-back FIFO
replaces a presented word with a filler while the filler count is above
zero (Write-back FIFO), so the five owed fillers and the next row's 32
positions all carry fillers, and the next frame takes a filler at each of
them.
