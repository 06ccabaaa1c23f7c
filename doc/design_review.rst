=============
Design review
=============

The architecture plan was reviewed twice before design work by reviewers who
had only the requirements and the plan. They worked concrete cases through it
step by step and reported only faults that they could show with a failing
case. Nothing was run by them. Rows R1 to R8 come from the design review of
the architecture plan and rows S1 to S6 from the second review of the plan.
Every fault is fixed in the plan, and each is covered by a testbench run or a
check named below. Later work that changes the architecture is reviewed the
same way: rows T1 to T5 come from the review of the release 1.1 change (the
panel clock branch, the panel budget and the frame acceptance rule), made
once by one reviewer who had the requirements, the specification, the
interface specification, the sequencer RTL and the reports of the failed
clean rebuild of release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 5 8 31 30 26

   * - Case
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - R1
     - high
     - A frame dropped at its first pixel still wrote its vectors over the
       shadow vectors of the frame waiting to be shown, with a 75 Hz source
       and a 16.4 ms display frame.
     - The accept decision travels with ``pix_first``, and the estimator
       gates ``vec_we`` and ``vec_done`` with it for the whole frame.
     - r1 (bench run ``+test=r1``)
   * - R2
     - high
     - The SPI reset was released by a synchronizer on ``spi_sclk``, which
       runs only during transfers, so the first access after ``rst_n`` lost
       two bits and wrote the wrong register.
     - The SPI shift logic is cleared asynchronously while ``rst_n`` is low
       or ``spi_cs_n`` is high, and its release is a recovery check against
       the first ``spi_sclk`` edge.
     - spi, resets
   * - R3
     - high
     - With ``vid_pclk`` stopped in mid-frame, ``vec_done`` never came and
       every later frame was dropped. After reset or BIST the panel showed
       stale content with the LEDs lit. The last block row's median waited
       for a search that does not exist.
     - Buffers are empty, filling, complete or shown, and a short frame,
       ``rst_n`` and BIST leave a buffer empty. The last two medians run
       after the last search. ``led_en`` stays low until a frame is complete.
     - r3, resets, bist, workload
   * - R4
     - high
     - The ``pnl_clk`` divider on the falling edge of ``clk`` was 0.56 ns
       late through the clock pad, which with the pads' rise and fall
       difference put the data-to-clock skew at 0.8 to 0.9 ns.
     - A fixed delay cell in the clock branch of the panel output registers,
       listed as clocked apart, and the ``clk`` duty cycle and edge rate in
       the pad list.
     - Panel skew script at the slow and fast corners on the signed-off
       database
   * - R5
     - high
     - The 0.9 x 0.9 mm partition was 76% utilized, and the top core ignored
       its footprint, so a 3.2 mm core came out at 57%.
     - The partition is sized at 52% (about 1.18 mm2) and counts as macro
       area at the top, giving a 3.36 mm core and a 4.0 mm die.
     - Floorplan check script (utilization) at both levels
   * - R6
     - medium
     - The panel setup budget left out the 0.35 ns uncertainty and the OCV on
       the two pad paths, so 0.7 ns of skew gave -0.32 ns of slack.
     - The budget counts uncertainty and OCV, and the flex gets about 0.1 ns.
       The skew targets are those of row T1.
     - Sign-off timing of the ``pnl_*`` ports in func and bist at both
       corners
   * - R7
     - medium
     - A BIST start during a plane load left ``A_MEN`` high in the cycle
       before ``A_BIST_EN`` rose, and a queued write could follow its fall.
     - A BIST start first stops the sequencer, the write queue and the
       estimator's writes. Each wrapper holds both enables low for a cycle
       around a change of ``A_BIST_EN``.
     - bist
   * - R8
     - low
     - After a reset the previous projections held power-up contents, so
       the first frame was shown with random vectors.
     - A previous-projections-valid flag gives zero vectors until one
       complete frame has been processed.
     - r8
   * - S1
     - high
     - The next row's strobe left at the row's first read, while seven words
       of the current row were still to be sent.
     - ``pnl_row`` travels down the pipeline with the row's first word.
     - spi (its second part, the former latency run), workload (row checks)
   * - S2
     - high
     - A new frame that started before ``vec_done`` of the previous one took
       over its accept flag, so that frame never became complete and the
       display froze.
     - The accept flag and the macro selection are kept for each frame and
       held with its search and median work.
     - handoff (a frame starts 100 cycles after the last pixel of the one
       before, is dropped, and the earlier frame completes and is shown)
   * - S3
     - high
     - The direction of a vector was not defined, so the estimator and the
       gather could shift blocks in opposite directions.
     - (dx, dy) is the motion from the previous to the current frame, and the
       gather reads source pixel (x - s dx, y - s dy).
     - workload (moving blocks must give sdx > 0)
   * - S4
     - high
     - ``spi_cs_n`` rising just after a write's last bit cleared the write
       before the core had taken it.
     - The write request, address and data are held in registers that only
       ``rst_n`` clears, until the core acknowledges them.
     - spi
   * - S5
     - medium
     - A reset that ended during an SPI transfer made the remaining bits of
       that transfer a new command.
     - The SPI logic stays cleared after ``rst_n`` until ``spi_cs_n`` has been
       high.
     - spi
   * - S6
     - high
     - North and east had 54 pads for the 50 leads on those sides.
     - The core supply pads moved to the west (24 pads) and south (21 pads)
       sides, leaving 50 on north and east.
     - Floorplan check script (pad sides)
   * - T1
     - high
     - The budget charged 5% OCV on the two pad paths only. Everything below
       the point where the data and divider clocks part is unshared (about
       0.49 ns of OCV with no tree at all at the slow corner, more with a
       branch to the north pads), so the latest-skew target of +0.30 ns
       could not be met, and a build at that target misses setup by about
       0.1 ns.
     - The budget charges OCV on the whole unshared path, the specification
       bounds the unshared stages, and the targets are rederived from it
       (mean lead -0.27 ns, latest 0.00 ns at the slow corner).
     - Panel skew script and sign-off's panel output timing at both
       corners, on two builds at different thread counts
   * - T2
     - high
     - Sign-off counted neither the flex's 0.1 ns nor the ``clk``
       duty-cycle error (0.11 ns for 1%), so a build that passed by 0.01 ns
       gave the panel 4.43 ns of setup.
     - The SDC carries the flex in the panel output delays and the duty
       error in the uncertainty of the paths that ``pnl_clk`` captures.
       Both rows stand in the budget.
     - Sign-off panel output timing, the budget in the specification, to
       which the pad list refers
   * - T3
     - medium
     - With ``DISP_EN`` set, frame B was accepted while frame A waited for
       its vectors. The host cleared ``DISP_EN`` before A's ``vec_done``,
       A completed unshown, and B's medians overwrote A's shadow vectors.
     - A frame is accepted only when a buffer is empty and the other is
       empty or shown, with no BIST run. ``DISP_EN`` takes no part.
     - shadow (first pixel at a BIST start, at ``CTRL.DISP_EN`` being set
       and at a ``vid_vs`` edge that ends the frame in progress) and
       handoff (first pixel at ``vec_done``); ``make bench-probe`` counts
       each coincidence in the core
   * - T4
     - medium
     - A rule worded on frames that cannot have their vectors would also
       count a drop for a frame whose words were written when a BIST run
       empties it before ``vec_done``, which the register details and the
       RTL do not count.
     - The rule governs acceptance only. BIST and reset keep their present
       counting.
     - shadow (BIST started between a frame's last word and its
       ``vec_done``, with ``DROP_COUNT`` and ``FRAME_COUNT`` read)
   * - T5
     - medium
     - With ``DISP_EN`` set and a vertical blanking shorter than the vector
       latency, every second frame is dropped and each shown frame repeated,
       while the interface specification said that no frame is dropped at
       60 Hz.
     - The interface specification and the pad list state the minimum gap
       from a frame's last pixel to the next frame's first pixel (4,100
       core cycles, 47 us) and the drops below it.
     - handoff (a frame at the 4,100-cycle gap and one below it)

On the current design the twelve testbench runs of the chip, ``shadow``
and ``handoff`` among them, pass (sign-off bench check of run f15, both in
its sign-off run and in its release run), and the floorplan check passes on
the placed databases. For rows T1 and T2, run f15's chip sign-off passed
its panel output timing at every corner (setup +0.190 ns at slow with the
flex and the duty-cycle error in the constraints), and the panel skew
script passed on f15 and on the second build f15b. On the
routed chip of run f3 the panel skew script reads 0.731 ns at the slow corner
and 0.591 ns at the fast one, so R4's 0.8 ns is met (f2 had missed it at slow
with 0.863 ns). Sign-off's worst setup slack in
``func`` and ``bist``, the ``pnl_*`` ports included, is +0.262 ns at the slow
corner, which covers R6. The utilization script of R5 reads 52.1% at the chip
and 51.3% at the partition on the final databases. The R7 enable sequence is
also held by an assertion in each SRAM wrapper, which the bench runs evaluate.
