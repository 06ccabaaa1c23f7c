=============================================
v1: bench, coverage and mutants at the RTL
=============================================

Sign-off's function checks on the chip RTL, at commits 7e34e8c (bench,
coverage) and the fix that follows.

Bench
=====

``signoff run signoff/joplin_fsc.toml --only lock,design,bench`` passed all
nine runs (14 of 14 items, 168 s with the Verilator build). The figures::

   figures: bench_plane_load_cycles=1438 bench_row_latency_cycles=0

Coverage
========

``--only coverage`` passed: 99.7% of lines and 98.7% of branches over all
runs, with no exclusion.

Mutants
=======

The first mutation run stopped before drawing any mutant::

   with no mutant on, run test=workload of joplin_tb does not pass on the RTL
   as Yosys reads it: BENCH FAIL panel word matches no allowed frame:
   [frame 1: plane 14 (display plane 1, offset 5) row 0 word 0: got dff02eb4,
   expected dff05d68]

The first display frame with real vectors had one half-span displaced by one
pixel more. Reading one module at a time through Yosys and back into the chip
bench isolated ``motion_est_project``: its byte-lane writes of the rounded
projections, ``row_bytes[8 * stage_x[6:4] +: 8] <= ...``, became a select with
a signed negative base in the Yosys netlist, which Verilator 5.046 evaluates as
if the base were 0, so every byte went to lane 0 and the projections, and with
them the vectors, were wrong. The RTL now decodes the lane explicitly (a loop
over eight lanes with constant part-selects), which both readers take alike.
The behaviour is unchanged: the new RTL matched the old one in a unit
comparison, and the bench still passes.

After the fix the mutation check ran in 9 min 34 s:

.. list-table::
   :header-rows: 1

   * - Draw
     - Caught
     - Bar
   * - All modules
     - 24 of 30 (80%)
     - 26 (85%)
   * - Control logic
     - 15 of 20
     - 14 (70%)

The survivors of the first draw are the saturation of ``DROP_COUNT`` (65,535
drops), the partition's term in ``bist_busy`` (its run always ends before the
top's, so the term never decides), the write block in ``frame_store`` during
BIST and the read stop on ``load_abort`` in the span scheduler (the corner turn
and the gather already stop, so no output shows either), the end of the
right half-line's row projection moved to x = 251, and a slot bit of the
median's raw vector table. The last two are behaviour that the specification
defines and that the bench did not exercise; they are answered with a new run.

A tenth bench run, ``+test=vectors``, gives every block its own motion
(neighbouring block rows never alike), checks that the model's median changes
at least a quarter of the stored vectors, stores raw vectors with
``CTRL.MED_EN`` = 0, and cuts a frame at line 127, x = 253, after which the
next frame must be shown with zero vectors. It caught both behavioural
survivors. The row-projection mutant turned out to end the block row 4 pixels
early, which only shows when a frame is cut in those 4 pixels: the search of
the last block row is then already posted and the cut frame raised a stray
``vec_done``. The RTL handles that cut correctly. The mutation check then read
26 of 30 over all modules (bar 26) and 15 of 20 in control logic (bar 14), in
608 s. The four survivors left over all modules are the ``DROP_COUNT``
saturation, the partition's term in ``bist_busy``, the write block during
BIST and the read stop on ``load_abort``, which no output of a short run
shows.
