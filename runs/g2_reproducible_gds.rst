=========================================
g2: the same GDS bytes at any thread count
=========================================

Run f15 had built the chip at eight threads. Its databases were copied into
a fresh clone to try ``make handoff`` there, and the clone streamed the
chip's GDS again, at four threads: the seal ring rule followed the date of
``flow/scripts/sealring.sh``, which the fresh clone had made new, and a new
seal ring makes a new GDS. The new GDS had the size of f15's
(415,684,314 bytes) but differed in 70,519,262 of its bytes (``cmp -l``),
and its seal ring in 24 bytes, although KLayout's ``LayoutDiff`` found the
seal rings' shapes the same. ``make handoff RUN=...`` would have refused it,
since it is not the GDS that sign-off read. Two causes:

- KLayout writes the date into each cell of a GDS unless told not to. The
  GDS stage (``gds.py``), the fill script when run alone and the seal ring
  (the kit's own script, whose output is now written again) now write none.
- The fill script dealt its tiles to four parts per thread, so the fill
  shapes reached the layout in an order that followed the thread count. It
  now deals them to 64 parts, whatever the thread count; each tile is
  filled alone, as before, so the shapes are the same.

The seal ring is now redone when the content of its script or of the final
DEF changes, as every other stage is, not when their dates do.

What was run, on the partition's final DEF of f15 with the changed scripts
(the ``gds.py`` command of ``make motion_est.gds``, written to a scratch
folder):

.. list-table::
   :header-rows: 1

   * - Streamed
     - SHA-256 of the GDS
     - Against f15's partition GDS
   * - ``THREADS=2``
     - ``51e130ecaeec...``
     - same size (55,655,934 bytes); same fill counts on every layer;
       ``LayoutDiff`` finds the same shapes
   * - ``THREADS=3``
     - ``51e130ecaeec...``, the same bytes as at two threads
     - as at two threads

The chip's GDS, streamed the same way from f15's chip DEF with the
partition's GDS of f15 and the new seal ring:

.. list-table::
   :header-rows: 1

   * - Streamed
     - SHA-256 of the GDS
     - Against f15's chip GDS
   * - ``THREADS=4``
     - ``b653ed30b03a...``
     - same size (415,684,314 bytes); same fill counts on every layer;
       ``LayoutDiff`` finds the same shapes
   * - ``THREADS=2``
     - ``b653ed30b03a...``, the same bytes as at four threads
     - as at four threads

The seal ring made twice from f15's chip DEF gave the same bytes
(``a2f829b51ced...``), the same shapes as f15's, and a second ``make``
found it up to date. ``LayoutDiff`` was seen to report a difference when
one box was added to a copy of the partition's GDS.

Not run: a sign-off of a GDS streamed this way. Release 1.1's GDS is
f15's, streamed with the old scripts, and the hand-off carries that very
file.
