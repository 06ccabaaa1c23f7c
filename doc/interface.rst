=====================================
JOPLIN-FSC interface specification
=====================================

JOPLIN-FSC takes RGB565 video of 256 x 128 pixels, stores each frame as 16
bit-planes in two frame buffers, estimates one motion vector for each 16 x 16
block, and loads a binary panel plane by plane in RGBRGB order, each 16-pixel
half-span displaced by the vector of its own block scaled to the plane's time
within the frame. This document states what is seen at the pins and in the
registers, and it is the reference for the testbench and the reference model.

All times are in cycles of the core clock ``clk`` (87.5 MHz, 11.428 ns)
unless stated otherwise. Pixel coordinates are x (column, 0 to 255) and y (row,
0 to 127).

Pins
====

.. list-table::
   :header-rows: 1

   * - Pin
     - Dir
     - Clock
     - Function
   * - ``clk``
     - in
     - --
     - Core clock, 87.5 MHz (25 MHz in scan shift)
   * - ``rst_n``
     - in
     - async
     - Chip reset, active low
   * - ``vid_pclk``
     - in
     - --
     - Pixel clock, 25 MHz at most
   * - ``vid_vs``, ``vid_hs``, ``vid_de``
     - in
     - ``vid_pclk``
     - Frame sync, line sync and data enable, active high
   * - ``vid_rgb[15:0]``
     - in
     - ``vid_pclk``
     - Pixel, RGB565 (red 15:11, green 10:5, blue 4:0)
   * - ``pnl_data[31:0]``
     - out
     - ``clk``
     - Panel data, 32 pixels of one plane
   * - ``pnl_valid``
     - out
     - ``clk``
     - ``pnl_data`` holds a word
   * - ``pnl_row``
     - out
     - ``clk``
     - With the first word of each row
   * - ``pnl_plane``
     - out
     - ``clk``
     - With the first word of each plane
   * - ``pnl_show``
     - out
     - ``clk``
     - One-cycle pulse: the panel displays the plane just loaded
   * - ``pnl_clk``
     - out
     - ``clk`` / 2
     - Forwarded clock, toggles on each falling edge of ``clk``
   * - ``led_en[2:0]``
     - out
     - ``clk``
     - LED enables: 0 red, 1 green, 2 blue
   * - ``spi_sclk``
     - in
     - --
     - SPI clock, 10 MHz at most, mode 0
   * - ``spi_cs_n``, ``spi_mosi``
     - in
     - ``spi_sclk``
     - SPI select and data in
   * - ``spi_miso``
     - out
     - ``spi_sclk``
     - SPI data out
   * - ``irq``
     - out
     - ``clk``
     - Interrupt, active high
   * - ``test_mode``, ``scan_en``
     - in
     - static
     - Test mode and scan shift enable, low in functional use
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - ``clk``
     - Scan chains
   * - ``mon[1:0]``
     - analog
     - --
     - Reserved for the process monitor, not connected in the core

Every output is low while ``rst_n`` is low. ``pnl_clk`` toggles on every
falling edge of ``clk`` from the first falling edge after the core reset is
released.

Video input
===========

A frame starts at a rising edge of ``vid_vs``. The pixels of the frame are
those sampled with ``vid_de`` high on rising edges of ``vid_pclk`` after that
edge. Pixel n (counting from 0) is at x = n mod 256, y = n div 256. The frame
is complete with pixel 32,767. Pixels after that, and pixels that arrive
before the first ``vid_vs`` after a reset, are ignored.

A rising edge of ``vid_hs`` marks the start of a line. A ``vid_hs`` rising
edge while a frame is in progress and x of the next pixel is not 0 ends the
frame early. ``vid_vs`` and ``vid_hs`` edges are sampled on the same
``vid_pclk`` edges as the pixels. When they coincide with a pixel, the
``vid_vs`` edge acts first, then the ``vid_hs`` edge, then the pixel.

A frame in progress (from its first pixel to its last) also ends early at a
``vid_vs`` rising edge (which starts the next frame), when the video reset
asserts, when a BIST run starts, or when no pixel arrives for
``VID_TIMEOUT`` x 256 cycles. A frame that ends early is dropped: its buffer
returns to empty, ``DROP_COUNT`` counts it, and it gives no vector update.
Pixels from an early end to the next ``vid_vs`` rising edge are ignored.

Luma
----

The motion estimator sees a 6-bit luma for each pixel::

    r6 = {R[4:0], R[4]};  b6 = {B[4:0], B[4]};  g6 = G[5:0]
    luma = (r6 + 2 * g6 + b6) >> 2

Frame buffers
=============

There are two frame buffers, 0 and 1. Each holds one frame as 16
bit-planes, and plane p holds bit p of each pixel's RGB565 value. A buffer is in
one of four states.

.. list-table::
   :header-rows: 1

   * - State
     - Meaning
   * - empty
     - Free to accept a frame
   * - filling
     - An accepted frame is arriving, or its pixels are written and its
       vectors are not yet
   * - complete
     - All pixels of the frame are written and its 128 vectors are in the
       shadow vector table
   * - shown
     - Being displayed

At the first pixel of a frame, the frame is accepted when a buffer is empty
(buffer 0 first when both are), the other buffer is empty or shown, and no
BIST run is active. ``CTRL.DISP_EN`` takes no part in acceptance. The
accepted frame's buffer becomes filling. Otherwise the frame is dropped and
counted in ``DROP_COUNT``. The decision is taken on the buffer states of the
cycle in which the first pixel enters the core, before that cycle's changes,
except that a frame in progress that ends early in the same cycle frees its
buffer first. An accepted frame's buffer becomes complete when its last plane
word is written and the motion estimator has signalled that all its vectors
are written, in either order. ``FRAME_COUNT`` then counts it and the
interrupt status bit ``FRAME`` is set. ``vec_done`` comes at most 4,096
cycles after the frame's last pixel enters the core.

Acceptance alone governs which frames write vectors. ``rst_n`` and a BIST
run keep their own counting (see "Register details" and "Where requests
meet"), and a frame that ends early is counted as given under "Video
input".

A dropped frame is still processed by the motion estimator, so that its
projections serve as the previous frame of the next one, unless it ended
early. A frame that has not yet arrived in full never disturbs the vectors
or the vector-done signal of an earlier accepted frame. In particular a new
frame that starts before the previous accepted frame's vectors are done
(a short vertical blanking) lets that frame complete, and is itself
dropped, since that frame's buffer is still filling.

``rst_n`` and a BIST run leave both buffers empty.

Display
=======

A display frame shows 32 planes in this order: red planes 15 to 11, green
planes 10 to 5, blue planes 4 to 0, then the same 16 again. Plane p of colour
c with least significant plane l(c) (11, 5, 0) has the duration
D = 2^(p - l(c)) x ``UNIT_c`` cycles.

A display frame starts when the previous one has ended (or none is running)
and a buffer is complete, with ``CTRL.DISP_EN`` set and no BIST run active.
At that start, the shown buffer (if any) becomes empty, the complete buffer
becomes shown, and the shadow vector table becomes the active vector table.
If the previous display frame has ended and no buffer is complete, the
sequencer waits up to ``REPEAT_WAIT`` x 256 cycles for one. At the end of the
wait it starts a display frame of the shown buffer again (a repeat), with
the same active vectors. With no shown buffer it waits without limit.

A display frame proceeds as follows. Plane 0 is loaded. ``pnl_show`` pulses
in the cycle after its last word, ``led_en`` takes the colour of plane 0 in
that same cycle, and the load of plane 1 starts. Each later plane j is shown
(``pnl_show`` pulse, ``led_en`` change) exactly D(j-1) cycles after plane
j-1 was shown, provided that its last word was sent at least two cycles
earlier, and otherwise it is shown at most four cycles after its last word. The
display frame ends D(31) cycles after plane 31 was shown, and ``led_en``
falls to 0 then. ``led_en`` is 0 while no plane is shown (during the wait
and the load of plane 0). ``led_en`` is one-hot while a plane is shown.

Clearing ``CTRL.DISP_EN`` lets the running display frame finish and starts
no new one. The wait starts when a display frame ends and runs while
``CTRL.DISP_EN`` is clear as well. A repeat that falls due while
``CTRL.DISP_EN`` is clear starts when it is set again, unless a buffer is
complete by then.

Temporal offset and vector scaling
-----------------------------------

The nominal start of plane j within the display frame is T(j), the sum of
D(i) over planes i < j. Its temporal offset is::

    off(j) = min(63, T(j) div TICK_LEN)

A stored vector (dx, dy) is the motion from the previous to the current input
frame, in pixels, each from -8 to +8. For plane j it is scaled to::

    sdx = floor((dx * off(j) + 32) / 64)
    sdy = floor((dy * off(j) + 32) / 64)

When ``CTRL.MC_EN`` is 0, sdx and sdy are 0 for every block.

Panel transfers
---------------

A plane is sent as 128 rows, from row 0, of eight 32-pixel words, from word 0.
Bit i of word w of row y is the plane bit of source pixel
(x - sdx, y - sdy), where x = 32w + i and (sdx, sdy) is the scaled vector of
the block that holds destination pixel (x, y): block row y div 16, block
column x div 16, vector address 16 x (y div 16) + (x div 16). A source pixel
outside the image gives 0.

A word is sent in one cycle with ``pnl_valid`` high. ``pnl_row`` is high with
word 0 of every row, and ``pnl_plane`` is high with word 0 of row 0. So the
words from one ``pnl_row`` to the next belong to one row. The gaps between
words are free. A plane's words leave within 2,048 cycles of its first word,
and within 1,100 cycles when no two half-spans of one span need different rows
of one band. The first word of plane j leaves 13 + off(j) - off(j-1) cycles
after plane j-1 is shown, or one cycle later when the plane's first span
(word 0 of row 0) needs two rows of one band, and the first word of plane 0
leaves 13 or 14 cycles after the display frame starts.

``pnl_clk`` has one edge in the middle of each transfer, and the panel may
sample on both edges. The timing is in the pad list.

Motion estimation
=================

Projections
-----------

For block (bx, by) of the frame (16 x 16 pixels), the row projection of line
y (16 by <= y < 16 by + 16) is the sum of the 16 lumas of the block on that
line, and the column projection of column x is the sum of the 16 lumas of the
block in that column. Both are stored rounded to 8 bits: (sum + 2) >> 2.

Search
------

For each block of an accepted frame, with R and C the current frame's row and
column projections and R' and C' the previous frame's::

    SADy(d) = sum over the block's 16 lines y of |R(y) - R'(clamp(y - d, 0, 127))|
    SADx(d) = sum over the block's 16 columns x of |C(x) - C'(clamp(x - d, 0, 255))|

where R'(y') and C'(x') are the projections of the same block column (for R')
or the same block row (for C') of the previous frame. dx is the d in -8 to +8
with the least SADx(d), and dy likewise. Ties go to the first d in the order
0, -1, +1, -2, +2, ... , -8, +8.

The previous frame's projections are valid only after a complete frame has
been processed since ``rst_n``, the video reset, a BIST run, or a frame that
ended early. Until then the raw vectors are (0, 0).

A BIST run's start stops the frame in progress and invalidates the previous
projections. Cycles are counted here from the start write taking effect
(see "SPI and registers"), cycle 0 being the first cycle with the write in
effect. The run starts in cycle 1. The estimator takes no pixel that enters
the core in cycles 0 to 5,145, while the start passes into the partition and
its own test runs (5,120 cycles of March test and 25 to enter and leave it).
Its test ends well before the frame-store test (20,480 cycles). A frame
whose first pixel enters the core after cycle 5,145, while the run is still
active, is dropped by the frame store and, like any dropped frame, is
processed by the estimator, so its projections serve as the previous frame
of the next one. A frame whose first pixel enters the core in cycles 0 to
5,145 is not taken at all.

Median filter
-------------

The stored vector of each block is the median of five, taken for dx and dy
separately: the block's raw vector and those of its north, south, west and
east neighbours. A neighbour outside the 16 x 8 grid is replaced by the
block's own raw vector.

Vectors are written to the shadow table as ``{dy[4:0], dx[4:0]}``, two's
complement, at address 16 by + bx. Only accepted frames write vectors.

SPI and registers
=================

SPI is mode 0, most significant bit first. ``spi_mosi`` and ``spi_cs_n`` are
sampled on rising edges of ``spi_sclk``. A transfer starts at the falling
edge of ``spi_cs_n``. Its first byte is ``{W, A[6:0]}``: W = 1 writes, W = 0
reads register A.

* Write: two data bytes follow, D[15:8] then D[7:0]. A write takes effect in
  the core within 4 ``clk`` cycles after the rising edge that samples D[0],
  even when ``spi_cs_n`` rises right after that edge. Further bits are
  ignored.
* Read: one dummy byte follows the address, then the chip sends D[15:8] and
  D[7:0]. ``spi_miso`` changes after rising edges: bit k of the data
  (k = 15 down to 0) is launched by the rising edge that samples bit
  8 + 7 + (15 - k) of the transfer (counting bits from 0) and is read by the
  host on the next rising edge. The register is read once, after the address
  byte. ``spi_miso`` is 0 at other times.

A transfer that ends before its last bit writes nothing. ``spi_cs_n`` must be
high for at least 100 ns between transfers, and for at least 100 ns after
``rst_n`` rises before the first transfer.

.. list-table:: Registers (16 bits)
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - R
     - 0x4A46
     - chip identifier
   * - 0x01
     - ``CTRL``
     - RW
     - 0x000D
     - 0 ``DISP_EN``, 1 ``VID_RST`` (video reset while set), 2 ``MC_EN``,
       3 ``MED_EN`` (median filter, the raw vectors are stored when 0)
   * - 0x02
     - ``STATUS``
     - R
     - 0
     - 1:0 buffer 0 state, 3:2 buffer 1 state (0 empty, 1 filling,
       2 complete, 3 shown), 4 ``PREV_VALID``, 5 ``BIST_BUSY``,
       6 ``BIST_DONE``, 7 ``BIST_FAIL`` (any macro). ``BIST_DONE`` is
       cleared when a run starts.
   * - 0x03
     - ``DROP_COUNT``
     - R, write clears
     - 0
     - frames dropped or ended early, saturating at 0xFFFF
   * - 0x04
     - ``IRQ_STATUS``
     - R, write 1 clears
     - 0
     - 0 ``FRAME`` (a frame became complete), 1 ``DROP``, 2 ``BIST``
       (BIST run ended), 3 ``DISPLAY`` (a display frame started)
   * - 0x05
     - ``IRQ_ENABLE``
     - RW
     - 0
     - as ``IRQ_STATUS``. ``irq`` is high while any ``IRQ_STATUS`` bit is
       set together with its ``IRQ_ENABLE`` bit.
   * - 0x06
     - ``UNIT_R``
     - RW
     - 7112
     - red unit time, cycles
   * - 0x07
     - ``UNIT_G``
     - RW
     - 3500
     - green unit time, cycles
   * - 0x08
     - ``UNIT_B``
     - RW
     - 7112
     - blue unit time, cycles
   * - 0x09
     - ``TICK_LEN``
     - RW
     - 20670
     - 1/64 of the display frame, cycles (0 is taken as 1)
   * - 0x0A
     - ``VID_TIMEOUT``
     - RW
     - 64
     - pixel timeout, units of 256 cycles
   * - 0x0B
     - ``REPEAT_WAIT``
     - RW
     - 1024
     - wait for a new frame, units of 256 cycles
   * - 0x0C
     - ``BIST_CTRL``
     - W
     - --
     - writing 1 to bit 0 starts a BIST run, reads 0
   * - 0x0D
     - ``BIST_FAIL``
     - R
     - 0
     - 7:0 frame macro {band, bank} failed, 9:8 projection macros failed
   * - 0x0E
     - ``FRAME_COUNT``
     - R
     - 0
     - frames that became complete, wrapping

Unmapped addresses read 0. Writes to them and to read-only registers are
ignored. Bits that the table does not list read 0, and writes to them are
ignored.

The defaults give a display frame of 1,322,888 cycles (15.12 ms) plus the
load of plane 0, shorter than a 60 Hz input frame, and a wait of 3.0 ms that
covers the difference, so the display locks to a 60 Hz source and drops no
frames.

Minimum gap between frames
--------------------------

A frame is accepted only when the other buffer is empty or shown, so with
``CTRL.DISP_EN`` set the previous accepted frame must have become complete
and been taken by a display frame start before the next frame's first pixel.
The previous frame's ``vec_done`` comes at most 4,096 cycles after its last
pixel enters the core; the buffer is complete from the next cycle and, with
the sequencer waiting for a frame, shown from the cycle after that. The gap
from one frame's last pixel to the next frame's first pixel, both counted
where they enter the core, must therefore be at least 4,100 core cycles
(46.9 us at 87.5 MHz) for no frame to be dropped, with the previous display
frame ended by then, as it is at 60 Hz with the default unit times. Below
that gap, a frame whose first pixel finds the previous frame's buffer still
filling or complete is dropped and counted in ``DROP_COUNT``; with a short
vertical blanking every second frame can be dropped and each shown frame
is repeated as ``REPEAT_WAIT`` allows. The pad list gives the same gap at
the video pins.

Register details
----------------

``TICK_LEN`` is read once at the start of each display frame and serves all
32 offsets of that frame. ``CTRL.MC_EN`` is read at the start of each plane's
load. A unit time written while the display runs sets D(j) of each plane j
shown after it takes effect, and T(j) sums the D(i) that the earlier planes
had. A unit time of 0 gives D = 0, in T(j) too, and plane 31 is then shown
for one cycle. ``REPEAT_WAIT`` written while the display runs takes effect
at the next wait. ``REPEAT_WAIT`` = 0 repeats the shown frame as soon as a
display frame ends, and a repeat sets the ``DISPLAY`` interrupt bit like any
display frame start. ``VID_TIMEOUT`` = 0 turns the pixel timeout off.
``CTRL.MED_EN`` and ``VID_TIMEOUT`` are written only while no frame is
received or processed, which for an accepted frame lasts from its first
pixel to its ``vec_done``. A write during a frame leaves that frame's vectors
and timeout free. A ``vid_vs`` edge before the first pixel of a frame only
restarts that frame and counts nothing.
``pnl_data`` holds its last word while ``pnl_valid`` is low. A BIST run counts
one drop for an accepted frame whose words were not all written, and empties
without a drop a frame whose words were written but whose vectors were not.

Where requests meet
===================

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Gather read and queued write on one macro in one cycle
     - The read goes first, and the write waits in the queue without being lost.
   * - Two half-spans on one macro, same row
     - One read serves both.
   * - Two half-spans in one band, different rows
     - Two cycles for that span.
   * - BIST start during a plane load or video input
     - The load stops, the panel sends no more words, ``led_en`` falls, the
       frame in progress is dropped, and both buffers become empty. The macro
       enables stay low for a cycle on each side of the change to BIST.
   * - SPI write to a register that the core updates in the same cycle
     - ``IRQ_STATUS``: a bit set by an event stays set. ``DROP_COUNT``: the
       clear happens and the event counts, giving 1.
   * - Display frame start against a ``vec_done`` in the same cycle
     - The frame is complete from the next cycle. The start takes it if the
       sequencer is still waiting then, else the next display frame does.
   * - First pixel of a frame in the same cycle as ``vec_done`` of the
       filling frame
     - The filling frame is complete from the next cycle. The new frame
       finds the other buffer filling and is dropped and counted.
   * - First pixel of a frame at a ``vid_vs`` edge that ends the frame in
       progress
     - The early end reaches the core one cycle ahead of the new frame's
       first pixel, frees its buffer and is counted as a drop. The new frame
       is then accepted into the freed buffer if the other buffer is empty
       or shown. Should an early end and a first pixel meet in one cycle,
       the early end frees its buffer first.
   * - A frame dropped at its first pixel that then ends early
     - Counted once in ``DROP_COUNT``, at its first pixel.
   * - First pixel of a frame in the same cycle as a BIST start
     - Dropped and counted, like any first pixel while a run is active.
       Both buffers become empty.
   * - First pixel of a frame in the same cycle as ``CTRL.DISP_EN`` being
       set
     - ``CTRL.DISP_EN`` takes no part in acceptance: the frame is accepted
       or dropped on the buffer states of that cycle. A display frame start
       that follows does not change the decision.
   * - BIST start after a frame's last plane word and before its
       ``vec_done``
     - The buffer becomes empty without a drop: ``DROP_COUNT`` and
       ``FRAME_COUNT`` are unchanged, and the frame's vectors never reach
       the active table.
   * - A ``vid_vs`` edge in mid-frame
     - The frame in progress ends early, and the edge starts a new frame.
   * - BIST start while a run is active
     - Ignored.
   * - Frame start during a BIST run
     - Dropped. Its projections become the previous frame of the next one if
       its first pixel came after the estimator's own macro test, and it is
       not taken if that pixel came during the test.

Resets
======

.. list-table::
   :header-rows: 1

   * - Reset
     - Scope
     - Minimum length
   * - ``rst_n`` low
     - Everything. Registers return to their reset values, both buffers
       become empty, the display stops, the estimator's previous
       projections become invalid. The SPI logic is cleared and stays
       cleared after ``rst_n`` rises until ``spi_cs_n`` has been high.
     - 4 cycles of the slower of ``clk`` and ``vid_pclk`` (160 ns at
       25 MHz)
   * - ``CTRL.VID_RST`` set
     - Video capture and its clock crossing, and the frame in progress
       (dropped). Previous projections become invalid. The display goes on.
     - 4 cycles of ``vid_pclk``
   * - ``spi_cs_n`` high
     - The SPI shift logic. A write whose last bit was sampled still takes
       effect.
     - 100 ns

No port accepts a transfer while the logic behind it is in reset. Pixels are
ignored while ``rst_n`` is low and during the video reset. A ``vid_vs`` edge
sampled in the first 4 ``vid_pclk`` cycles after either reset ends may or
may not start a frame, and a ``vid_vs`` that is high from the end of the
reset until 4 ``vid_pclk`` cycles later counts as a rising edge. An SPI
transfer is ignored until ``spi_cs_n`` has been high after ``rst_n``.

Test mode
=========

With ``test_mode`` high, the pixel and SPI clock domains are clocked from
``clk``, and the reset synchronizers pass ``rst_n`` directly. ``scan_en``
high shifts the four chains from ``scan_in`` to ``scan_out`` on rising edges
of ``clk``. ``scan_out`` is low while ``scan_en`` is low. Functional behaviour is specified with ``test_mode`` and
``scan_en`` low.
