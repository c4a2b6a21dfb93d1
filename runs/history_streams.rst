History streams: owed words and the skipped-row queue
=====================================================

Two faults put history words at the wrong stream positions, on inputs that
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

Bench runs
----------

Each run was built by ``make cases`` and run by ``make bench`` against the
RTL before the change (commit ``4e7aec4``) and after it (``85a0916``), and
the first failing word is the bench's own message:

====================  ==================================  ======================
run                   before                              after
====================  ==================================  ======================
``owed_end_beat``     hist_out_long word 91 differs       pass
``owed_start_beat``   hist_out_long word 91 differs       pass
``owed_skipped_rows`` hist_out_long word 64 differs       pass
``owed_frame_start``  hist_out_long word 64 differs       pass
``skip_burst``        hist_out_long word 65,344 differs   pass
``gaps``              hist_out_long word 2,020 differs    pass
``pix_reset``         hist_out_long word 4,627 differs    pass
====================  ==================================  ======================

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
