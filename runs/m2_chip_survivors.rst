==========================================
m2: survivors of the chip's mutation check
==========================================

Run f12's mutation check on the chip (commit 4fcf8b1) left four survivors in
the draw over all modules and three in the draw over control logic. Each
was traced through the RTL to the chip's pins, applied by hand to a copy of
the RTL and run through all eleven bench runs. Six of them change no output
for any input sequence that the interface specification allows. The
seventh (111) changes an output only in a case where the RTL already
departs from the specification. No bench case can therefore catch them,
and they stay as known survivors, with the reasons below. Line numbers
refer to commit 9b9d9ad.

.. list-table::
   :header-rows: 1
   :widths: 6 9 40 45

   * - Mutant
     - Draw
     - Change
     - Why no output shows it
   * - 10
     - all
     - ``bist_en`` taken as 0 in ``wr_ready`` (``frame_store.sv`` 36)
     - The write queue is empty 15 cycles before ``bist_en`` rises.
   * - 16
     - all
     - The issue stage of the span scheduler ignores ``load_abort``
       (``span_scheduler.sv`` 272)
     - The one extra slot is dropped by the later stages, which are still
       cleared, and its read has no reader.
   * - 20
     - all
     - ``est_bist_running`` does not hold (``joplin_core.sv`` 152 and 153)
     - The frame-store test outlasts the projection-macro test by about
       15,000 cycles and masks both uses of the flag.
   * - 29
     - all
     - ``line`` is not cleared when a search starts
       (``motion_est_search.sv`` 143 to 146)
     - Only a flush leaves ``line`` non-zero, and the next search runs with
       ``prev_valid`` low, so its vectors are zero either way.
   * - 90
     - control
     - ``best_rank`` loads whenever ``column_better`` is high, also without
       ``total_valid`` (``motion_est_search.sv`` 438)
     - The first valid step of every evaluation is step 0, which reloads
       ``best_rank`` before it is compared.
   * - 94
     - control
     - ``loading`` is set instead of cleared while ``bist_busy`` is high
       (``sequencer.sv`` 268 to 271)
     - ``loading`` is read only with ``load_done``, which cannot pulse
       before the next ``load_start`` sets ``loading`` in both.
   * - 111
     - control
     - ``vec_we`` follows ``accept`` alone (``motion_est_median.sv`` 194)
     - The extra writes repeat the last median result. Where the RTL did
       not write it, an accepted frame writes all 128 entries again before
       the table is used, except in a case where the RTL itself departs
       from the specification.

Mutant 10
=========

``wr_ready`` (line 36) loses its ``~bist_en`` term. Because ``bist_en_last``
is ``bist_en`` one cycle late (lines 28 to 34), the two versions differ only
in the first cycle with ``bist_en`` high. The memory test raises ``bist_en``
at the end of QUIESCE (``mbist.sv`` 109 to 116), 16 cycles after ``busy``
rose at the start (``mbist.sv`` 105), and keeps ``busy`` high until after
``bist_en`` falls again (``mbist.sv`` 146 to 160). ``bist_busy`` includes that
``busy`` (``joplin_core.sv`` 160), and the corner turn clears ``drain_full``
in every cycle with ``bist_busy`` high (``corner_turn.sv`` 120 to 122), so
``wr_valid`` (``corner_turn.sv`` 149) is low in the cycle in question. With
``wr_valid`` low, ``write_take``, ``word_taken``, ``drain_done`` and
``frame_written`` are low in both versions, and ``wr_ready`` has no other
reader. The mutant is equivalent from reset. Its sign-off proof needs those
16 cycles of memory-test history, which is why it does not always finish.

Mutant 16
=========

The issue registers (lines 261 to 290) take the route stage even while
``load_abort`` is high. ``load_abort`` is ``bist_busy`` one cycle late
(``sequencer.sv`` 262), so it stays high for a whole BIST run, more than
20,000 cycles. In its first cycle the route stage may still hold a span,
and the mutant issues it: ``rd_en`` and ``slot_valid`` are high in the second
cycle of ``load_abort``. From then on ``route_valid`` and ``second`` are
cleared (lines 208 to 209 and 248 to 249), so nothing more is issued.

The extra slot reaches ``align_enable`` and ``merge_valid`` while
``load_abort`` is still high, and both are cleared there (``gather.sv`` 86 to
87 and 134 to 135), so it never reaches ``word_done``, ``out_valid`` or
``load_done``. Its read reaches the macro 13 cycles before ``bist_en`` rises.
The write queue is already empty then (``corner_turn.sv`` 120), so ``write_take`` does
not change, and the captured word is read only by the aligners, whose
enables are cleared, and by the memory test's compare, which is armed only
by its own reads (``mbist.sv`` 186).

The other slot fields (``slot_complete``, ``slot_first_here``,
``slot_enable``, ``slot_word``, ``slot_row_start``, ``slot_plane_start``,
``slot_last``) hold in the RTL and follow the idle route stage in the
mutant. After the run they reach only registers that are qualified by
``merge_valid`` or that feed ``out_data``, which ``pnl_data`` takes only with
``in_valid`` (``panel_port.sv`` 64). The next valid span comes after a
``load_start`` and rewrites every field. The bist run excites this mutant
(a span is in the route stage when its BIST starts).

Mutant 20
=========

With the hold path at 0, ``est_bist_running`` (lines 150 to 154) is high only
in the cycle after a start. It is read in ``bist_busy`` and ``bist_done``
(lines 160 and 161). In the RTL it is high from the start to the rise of the
partition's ``bist_done``. The frame-store test raises ``top_bist_busy`` and
lowers ``top_bist_done`` in the same cycle (``mbist.sv`` 105 and 106) and
holds them for 16 + 3 + 20,480 + 3 + 3 cycles. The partition's test starts
one cycle later (``motion_est.sv`` 121), marches over 512 words (5,120
cycles) and reports two cycles after its end (``motion_est.sv`` 327), so it
ends about 15,000 cycles earlier. While the flag differs, ``top_bist_busy``
is high and ``top_bist_done`` is low, so ``bist_busy`` and ``bist_done`` are
equal in both. A new start needs ``bist_busy`` low (``spi_regs.sv`` 275,
``joplin_core.sv`` 150), so the two tests always start together. The test
lengths follow from the address widths and are fixed.

Mutant 29
=========

The search does not clear ``line`` when it leaves IDLE. ``line`` counts read
grants modulo 16 in the row phase, and the row phase ends on the grant with
``line`` at 15, ``shift`` at +8 and ``half`` high (lines 150 to 168), so every
completed row phase leaves ``line`` at 0, whatever its start value. Only
``engine_flush`` in the row phase leaves it non-zero (line 136).

Every flush clears ``prev_valid``: ``engine_flush`` is ``bist_start`` or
``frame_abort`` (``motion_est_control.sv`` 103), and both clear it (lines 60 to
62). The flush cancels the pending job (lines 73 and 85 to 87), because a
flush by ``frame_abort`` needs ``work_open``, so any pending job belongs to
the same open frame. The next search therefore comes from a frame that
starts at or after the flush, whose ``fill_prev_valid`` is 0 (line 66, with
``frame_start`` held off during BIST by ``pixel_hold``). That search runs
with ``prev_valid`` low, so its ``dy_vectors`` and ``dx_vector`` are forced to
0 (lines 298 and 445) whatever its sums, and its row phase, which starts at
the stale ``line``, ends with ``line`` at 0. It ends a few cycles early, but
it is the search of block row 0, which is followed by no median, and the
next job comes one block row (at least 14,336 cycles) later. A search with
``prev_valid`` high comes from a frame that starts after a complete frame
with no flush since, so it always starts at ``line`` 0.

Mutant 90
=========

``best_rank`` (lines 437 to 447) also loads in cycles without
``total_valid``. It is read only in ``column_better`` (line 435), and
``column_better`` is used only inside ``if (total_valid)``. An evaluation
starts with ``eval_step`` at 0 (lines 310 to 313), and ``lane_step``,
``quad_step`` and ``total_step`` follow it one stage at a time with their
valid bits (lines 384 to 428), so the first cycle of every run of
``total_valid`` has ``total_step`` at 0. There ``column_better`` is forced high
and ``best_rank`` is loaded from ``total_rank`` in both versions. A flush
clears the valid bits, and the next evaluation again starts at step 0. The
values loaded between evaluations are never compared.

Mutant 94
=========

While ``bist_busy`` is high, ``loading`` is set instead of cleared (lines 268
to 276), and it stays set after the run, because nothing else writes it
before a display frame runs. ``loading`` is read only together with
``load_done`` (lines 234 and 328). ``load_abort`` clears the whole gather
pipeline during the run (``gather.sv`` 201 to 205 and the stages before), and
``load_done`` pulses only with the last word of a plane that a
``load_start`` began. The first ``load_start`` after the run sets ``loading``
in both versions (line 305), more than 1,000 cycles before its
``load_done``, and from there the two are equal.

Mutant 111
==========

``vec_we`` (line 194) is high in every cycle with ``accept`` high and no
flush, and each extra write puts the registered ``vec_addr`` and
``vec_data`` into the shadow table again. Those hold the last median result
(lines 236 to 239), which the RTL wrote too, except in two cases.

A result of a dropped frame D is written only once ``work_accept`` is high
again, within the jobs of the next accepted frame E. E was accepted because
no buffer was complete at its first pixel, and every frame accepted before
D had finished its medians before D's, so it had already been shown and
its vectors copied to the active table. E then writes all 128 entries, each
after the last extra write of D's result, before its ``vec_done``.

A result that the median produced in the cycle of a flush is loaded into
``vec_addr`` and ``vec_data`` (line 236 has no flush term) but not written.
The mutant writes it after the flush, so one more entry of the ended frame
F reaches the shadow table. This shows only when a frame accepted before F
is still waiting there, complete and not shown. That needs ``CTRL.DISP_EN``
clear and F starting before that frame's ``vec_done``, and then the RTL has
already written F's earlier medians over the waiting frame's vectors, which
the interface specification forbids (section "Frame buffers", a frame that
has not yet arrived in full never disturbs the vectors of an earlier
accepted frame). A case that checks the specification there fails on the
RTL as well, so it cannot serve as a bench run. The fault is described
under "Open fault" below.

What was run
============

Each mutant was applied by hand to a copy of its file and switched on in
turn in one Verilator build of the chip bench, with a monitor that hashes
every chip output (``pnl_*``, ``led_en``, ``irq``, ``spi_miso``,
``scan_out``) on both edges of ``clk`` and prints the hash every 1,024
cycles. All eleven bench runs passed with each mutant, and their hash
sequences were identical to those of the unmutated RTL, which were in turn
identical to a build without the mutant switches. The monitor also counted
the internal conditions that the arguments rest on in every run of the
unmutated RTL.

.. list-table::
   :header-rows: 1
   :widths: 10 60 30

   * - Mutant
     - Condition counted
     - Cycles over the eleven runs
   * - 10
     - ``bist_en`` high, ``bist_en_last`` low and ``wr_valid`` high
     - 0
   * - 16
     - ``load_abort`` and ``route_valid`` high with a band in use
     - 1 (run bist)
   * - 20
     - ``est_bist_running`` high with ``top_bist_busy`` low or
       ``top_bist_done`` high
     - 0
   * - 29
     - flush in the row phase with ``line`` non-zero
     - 0
   * - 90
     - first cycle of ``total_valid`` with ``total_step`` non-zero
     - 0
   * - 94
     - ``load_done`` without ``loading`` in a running display frame
     - 0
   * - 111
     - extra write that changes a shadow table entry
     - 0

Two cases were added for this comparison only. In the first, six frames
were ended by ``vid_vs`` at line 16, x = 10 to 160, while the search of
block row 0 was in its row phase. Four searches then started at a stale
``line`` (13, 6, 15 and 8), each with ``prev_valid`` low, and the outputs
with mutant 29 matched the RTL's over 2.1 million cycles. In the second,
eight frames with their own motion in every block were sent back to back
to a slow display, so that every other frame was dropped. With mutant 111,
30,717 extra writes changed a shadow table entry, and the outputs matched
the RTL's over one million cycles.

Not run: a formal proof of any of the seven, and sign-off's mutation check.

Open fault
==========

With ``CTRL.DISP_EN`` clear, a frame F whose first pixel comes before the
previous accepted frame's ``vec_done`` (a short vertical blanking) is
accepted into the other buffer, because that frame is still filling. Once
F has two block rows, its medians overwrite the shadow vectors of the
earlier frame, which is complete and waits to be shown. In a case outside
the bench, the first frame after ``rst_n`` (frame 0, vertical blanking of
250 pixel clocks) was followed by frame 1, ended by the pixel timeout at
line 50. ``CTRL.DISP_EN`` was then set, and frame 0 was shown with frame 1's
vectors in its upper block rows, where the specification requires zero
vectors::

   BENCH FAIL panel word matches no allowed frame: [frame 0: plane 9
   (display plane 6, offset 16) row 0 word 0: got 00000000, expected 515c564e]

The interface specification states both that such a frame is accepted and
that the shadow table only ever holds the vectors of one frame, so the fix
needs a decision there first.

The fault needs both buffers free of a shown frame, which holds only while
no display frame has started since ``rst_n`` or a BIST run. Once a buffer
is shown it leaves the state empty only when the other becomes shown, so a
frame that starts while the other buffer is filling finds no empty buffer
and is dropped (``frame_accept`` in ``rtl/sequencer.sv``). With
``CTRL.DISP_EN`` set and nothing shown, the earlier frame is shown in the
cycle after it completes, before the new frame's first median. This scope
comes from reading the sequencer and was not simulated.

It is not fixed. The bench run ``shadow`` shows it and stays out of
sign-off's bench runs and CI; ``make bench-misses`` runs it.

Survivors on the new acceptance rule
====================================

The interface specification now takes a frame only when the other buffer
is empty or shown, and the sequencer follows it from commit 4e8e29d. The
bench gained the runs ``shadow`` (the run above, followed by a BIST start,
``CTRL.DISP_EN`` and a ``vid_vs`` edge at a first pixel, and a BIST start
between a frame's last plane word and its ``vec_done``) and ``handoff``
(frames at and below the minimum gap, and a first pixel in the cycle of
``vec_done``). The seven edits above were applied again by hand to a copy
of the RTL at 4e8e29d in the build folder, each behind a plusarg, and
built in Verilator with the bench. The code of every edit is still there.
Only the sequencer changed, so mutant 94's lines are now 255 to 258 of
``sequencer.sv``, and the other line numbers above still hold. All twelve
runs of the design file were run with each edit and with none: ``handoff``
with the bench of commit dac63d4, ``r1`` and ``vectors`` with that of
848524e, and the other nine with that of 973a6f1, whose code for those
nine runs is the same.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Mutant
     - Runs failed (of 12)
     - Result
   * - none
     - 0
     - every run passes
   * - 10, 16, 20, 29, 90, 94
     - 0
     - survive, as before
   * - 111
     - 0
     - survives

The new runs catch none of the seven. For 111 this follows from the trace
above: its only visible case needs a frame accepted while an earlier
frame waits complete and unshown, and the new rule drops such a frame, so
no input reaches that case any more. The other six do not touch the
acceptance of frames.

The same build carried six edits of the sequencer that break one
sentence of the new rule each, to see every new check fail once. Each
failed its run at the check meant for it:

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Edit
     - Run
     - First failure
   * - a buffer that completes in the cycle counts as shown
     - handoff
     - ``DROP_COUNT`` 1, expected 2, at the first pixel in the cycle of
       ``vec_done``
   * - a first pixel in the cycle of a BIST start is taken
     - shadow
     - ``DROP_COUNT`` 3, expected 4, at the BIST start
   * - a display start in the same cycle counts before the decision
     - shadow
     - ``DROP_COUNT`` 4, expected 5, at ``CTRL.DISP_EN``
   * - a BIST start counts a drop for a frame whose words are written
     - shadow
     - ``DROP_COUNT`` 5, expected 4, at the BIST start before
       ``vec_done``
   * - an early end does not free its buffer
     - shadow
     - the panel shows the wrong frame after the ``vid_vs`` edge with
       pixel 0
   * - a shown buffer does not count as free for acceptance
     - handoff
     - the frame at the minimum gap is never shown

The RTL of commit 1348fa3, from before 4e8e29d, was built the same way
with the probe of ``make bench-probe`` bound in. There ``shadow`` fails at
its first case, as it did before, and ``handoff`` fails at the frame below the gap (``DROP_COUNT``
0, expected 1), because that RTL takes a frame while the other buffer
fills. The rest of ``shadow`` passes on that RTL when it runs without the
late frame: there a BIST start drops the frame as before, and a frame
that meets a complete buffer was already dropped.

Not run: sign-off's mutation check on the new RTL, and a formal proof of
any of the seven.
