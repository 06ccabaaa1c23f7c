=================
Integration notes
=================

JOPLIN-FSC is assembled from the chip level ``joplin_fsc`` and one hardened
partition, ``motion_est``. The partition is built and signed off on its own,
then placed in the south of the top's east region as a macro. The chip itself
is handed to chip integration as a finished die with its pad ring, seal ring
and fill. These notes give what the top and the analog team need from each
level. The floorplan and the reasons behind it are in the specification.

Partition views
===============

The partition's RTL stays among the top's sources, instantiated without
parameter overrides, so the top's testbench simulates it as RTL. For
implementation and timing the top uses the partition's views.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - View
     - Use at the top
   * - LEF
     - Floorplan, placement and routing. The abstract has the signal pins on
       the west edge, obstructions on Metal1 to Metal5 over the whole
       outline, and the supply pins on TopMetal1.
   * - Liberty
     - Top synthesis, the flow's timing and the top's sign-off timing, one
       view for each of the slow, typical and fast corners
   * - GDS
     - Merged into the chip GDS, then DRC and LVS at the top
   * - Netlist
     - LVS at the top and flat timing across both levels
   * - SPEF
     - Flat timing, one file for each corner, read with the partition's
       instance path
   * - SDC
     - The partition's own constraints by mode, kept with the views for
       reference

Each Liberty view is written in a session with only its own corner loaded,
from an SDC without a driving cell on the clock port. With several corners
loaded, the fast view takes the slow clock-to-output and hides hold misses at
the top, and a driving cell adds its delay to every arc. The top's slack
leaves out the paths inside the partition, so the top's sign-off is followed
by flat timing on both final netlists with their SPEF files.

The partition's LEF carries no antenna data. Before global routing, the top
places an ``sg13g2_antennanp`` beside each partition input and beside each
gate that a partition output drives.

A change of ``VECTOR_DEPTH`` changes the width of ``vec_addr`` and the block
size inside the partition, so the partition is hardened again before the top.

Partition ports
===============

Every partition output comes from a register, and every input goes to a
register at the partition's edge. All ports are in the ``clk`` domain, so no
clock crossing lies on the boundary. Each side gets half the period, and the
partition's SDC sets 5.714 ns of input and output delay in func and bist, and
20 ns in shift.

.. list-table::
   :header-rows: 1
   :widths: 34 8 58

   * - Port
     - Dir
     - Connection at the top
   * - ``clk``
     - in
     - Core clock from the top's tree
   * - ``rst_n``
     - in
     - Synchronized core reset from the top's ``reset_sync``
   * - ``pix_valid``, ``pix_first``, ``pix_luma[5:0]``
     - in
     - Luma stream from ``video_in``, core domain, raster order
   * - ``pix_abort``
     - in
     - Frame ended early, and held while the video reset is set
   * - ``frame_accept``
     - in
     - Accept decision from the sequencer, valid with ``pix_first``
   * - ``vec_we``, ``vec_addr``, ``vec_data[9:0]``
     - out
     - Write into the gather's shadow vector table
   * - ``vec_done``
     - out
     - To the sequencer, all vectors of an accepted frame written
   * - ``prev_valid``
     - out
     - ``STATUS.PREV_VALID``
   * - ``cfg_median_en``
     - in
     - ``CTRL.MED_EN``
   * - ``bist_start``, ``bist_done``, ``bist_fail[1:0]``
     - in, out
     - From and to the top's BIST control, ``BIST_FAIL[9:8]``
   * - ``test_mode``, ``scan_en``
     - in
     - From their pads
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - The partition's segment of each of the four chains

``pix_abort`` is the partition's only way to learn of the video reset, which
must invalidate its previous projections, so the top asserts it for the whole
video reset as well as for a frame that ends early.

Clocks and resets at the boundary
=================================

The partition has one clock pin, ``clk``, which carries the core clock at
87.5 MHz in func and bist and at 25 MHz in shift. Its tree inside the
partition is built with the partition, and its insertion delay appears in the
Liberty views. The top's tree drives the pin early by that delay, so that the
partition's registers and the top's registers on the boundary paths are
balanced. Flat timing checks the result.

``rst_n`` at the partition is the core reset after the top's two-stage
release synchronizer. It asserts asynchronously with the ``rst_n`` pin and is
released on ``clk``, so its recovery and removal are timed across the
boundary like any other input. In ``test_mode`` the synchronizer passes the
``rst_n`` pin directly. The partition holds no synchronizer of its own.

Keep-out for the analog team
============================

The region reserved for the process and temperature monitor is a square at
the core's north-east corner. Coordinates are for the 3,477.6 um core and the
4,188 um die fixed at RTL freeze.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Size
     - 350 x 350 um
   * - Core coordinates
     - x = 3,127.6 to 3,477.6 um, y = 3,127.6 to 3,477.6 um
   * - Die coordinates
     - x = 3,482.8 to 3,832.8 um, y = 3,482.92 to 3,832.92 um
   * - Cells
     - None, including fill, decap and tap cells
   * - Metal1 to Metal5
     - None, including fill
   * - TopMetal1 and TopMetal2
     - The supply straps of the grid may cross, with no vias below them
       inside the region
   * - Pads above it
     - ``mon[1:0]``, two ``sg13g2_IOPadAnalog`` cells in the north pad row
       within die x = 3,482.8 to 3,832.8 um, core side unconnected
   * - Pads beside it on the east
     - None, I/O filler only

The ``pad`` and ``padres`` pins of the two analog pads lie on Metal2 at the
pads' inner edge, directly on the region's north side, so the monitor can
reach them without leaving the region. The VDD and VSS straps that cross on
TopMetal1 and TopMetal2 can be joined by vias placed in the next revision.

No signal pad stands beside the region, because its core pins would face the
barred layers. The empty region takes 19% of any 800 x 800 um density window
that covers it, and the rest of such a window is filled to reach the
kit's density minimum. The chip's DRC run checks this with the region empty.

Supply pins
===========

.. list-table::
   :header-rows: 1
   :widths: 22 24 54

   * - Level
     - Pin or pad
     - Connection
   * - ``joplin_fsc``
     - VDD, VSS
     - Four ``sg13g2_IOPadVdd`` and four ``sg13g2_IOPadVss``, two of each on
       the west side and two on the south side, feeding the core grid
   * - ``joplin_fsc``
     - IOVDD, IOVSS
     - Four ``sg13g2_IOPadIOVdd`` and four ``sg13g2_IOPadIOVss`` spread
       through the panel group on the north and east sides, feeding the pad
       ring
   * - ``motion_est``
     - VDD, VSS
     - TopMetal1 pins, joined by the top's TopMetal2 straps through vias
       only
   * - Frame and projection macros
     - ``VDD!``, ``VDDARRAY!``, ``VSS!``
     - Metal4 pins, crossed by Metal5 stripes joined to TopMetal1.
       ``VDD!`` and ``VDDARRAY!`` go to VDD, ``VSS!`` to VSS.

The 3% static IR-drop limit is shared between the levels because their drops
add. The top is held to 2.0%, from the core supply pads to every top cell and
to the partition's pins, and the partition to 1.0% from its own pins.

Scan chains
===========

Every flop of both levels is an ``sg13g2_sdfrbpq_1`` scan flop, swapped in
before the power grid is built. Four chains run through both levels. Chain k
starts at the ``scan_in[k]`` pad, which drives the partition's ``scan_in[k]``
pin as in the RTL, passes the partition's segment k to its ``scan_out[k]``
pin, then the top's flops, and ends at the ``scan_out[k]`` pad through an AND
gate with ``scan_en``. ``scan_en`` drives the scan enable of every flop at
both levels, and ``scan_out`` is low whenever ``scan_en`` is low.

The chains are stitched right after global placement, by location, so they
follow whatever floorplan the run has. The partition is stitched first. Its
placement writes ``reports/scan_chains.txt`` (lengths, segments, lockup
latches) and ``reports/scan_chains.tsv`` (every chain element in order). The
top reads the partition's list and gives each chain as many of its own flops
as make the whole chains equal.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Rule
     - Implementation
   * - Balance
     - Whole chains, counted in flops over both levels, differ by at most
       10%. The stitcher stops otherwise.
   * - Order
     - Flops are grouped by clock net, and each group forms one segment.
       The chain's regions are vertical strips of equal flop count. A large
       segment is ordered as a serpentine that leaves from the scan pads'
       side and returns to it, a small one by nearest neighbour. The
       smaller segments are inserted where they add the least wire. The
       partition heads every chain, so that its inputs are those of the RTL
       and the equivalence check compares it unchanged.
   * - Lockup latches
     - An ``sg13g2_dllrq_1`` with ``RESET_B`` tied high, clocked by the
       clock of the flop before it and open while that clock is low. One
       stands between rising-edge segments on different clock nets
       (``clk``, the pixel and SPI clock muxes, the delayed panel branch and
       the partition's gated column clock). The hop from the partition's
       ``scan_out`` to the top's first flop has none, because the latch would
       sit inside the partition. It is timed through the partition's views
       and repaired for hold.
   * - Falling edge
     - The ``pnl_clk`` divider, clocked by the inverted clock, needs no
       latch because both of its scan paths are half cycles. It never stands
       at a chain end, where the tester's input or output delay would take
       that half cycle.
   * - Synchronizers
     - Each stage but the last is followed in its chain by its own next
       stage, so the first stage feeds nothing else.
   * - Long hops
     - A hop longer than 100 um and a hop from a register that drives a port
       or pad leave their flop through an ``sg13g2_buf_2`` placed beside it.
   * - Chain end
     - An ``sg13g2_and2_1`` beside the last flop gates the chain with
       ``scan_en``, so ``scan_out`` never follows a data flop without reset
       outside shift, and never shares a net with another port.

The stitcher fails the placement stage if a scan input or enable is left
open or tied to a constant, if a synchronizer stage is followed by anything
but its next stage, or if the chains are out of balance.

The functional constraints hold ``scan_in`` at 0, and the resizer does not
repair a net under case analysis, so the stitcher releases the scan inputs
until the constraints are read again after ``repair_design``. Their hops from
the pads then get repeaters, as the scan enable gets its fanout tree.

The scan shift simulation (``make scan-shift``) builds both netlists in
Verilator with cell models read from the kit's Liberty, holds ``test_mode``
and ``scan_en`` high, and shifts a pseudo-random sequence 100 bits longer
than the longest chain into all four ``scan_in`` pads at 25 MHz. Each bit
must leave ``scan_out`` exactly the chain's shift length later, and every
chain must deliver all its bits. Registers without a reset start from random
values, because the simulation has two states. ``make scan-shift-selftest``
swaps the scan inputs of two flops in different chains and shows that the
check fails. ``SCAN_STAGE`` selects the netlists (``5_place`` by default,
``final`` for sign-off).

Hand-off views
==============

``make handoff`` builds the views of both levels from their final routed
databases, building the layouts first where they are missing. The views are
written to ``build/handoff/joplin_fsc/`` and ``build/handoff/motion_est/``.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - View
     - Files
     - Contents
   * - GDS
     - one for each level
     - The chip with the partition merged, pad ring, seal ring and fill, and
       the partition alone
   * - LEF
     - one for each level
     - Abstracts with pins, obstructions and supply pins
   * - Liberty
     - slow, typical and fast for each level
     - Timing models at the ports, each written with one corner loaded
   * - Netlist
     - one for each level
     - Final Verilog netlists with scan and the clock tree
   * - SPEF
     - slow, typical and fast for each level
     - Extracted parasitics of the final layouts
   * - SDC
     - one for each level
     - The constraints used for sign-off, with the mode (func, bist or
       shift) chosen by the ``SIGNOFF_MODE`` environment variable
