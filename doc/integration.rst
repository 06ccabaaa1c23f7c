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
       the west edge, obstructions on Metal1 to TopMetal1 over
       the whole outline, since the partition's GDS has its own fill on
       those layers up to 1 um from its edge, and the supply pins on
       TopMetal1.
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
     - The partition's own constraints, one file for each mode, kept with
       the views for reference

Each Liberty view is written in a session with only its own corner loaded,
from an SDC without a driving cell on the clock port. The views are written
in func, and the top reads them in every mode. ``make view-modes`` writes
them again in shift and in capture from the same database and compares
every arc: all agree within 1 ps except those of ``rst_n``, which the top
holds high in those modes and so times no path through (no checks with it
held high), and the setup of ``scan_en``, which the functional view gives
0.8 ns higher than the capture view, since with ``test_mode`` low the clock
gates' test enable depends on it. A constraint arc passes where the
functional view is nowhere looser than the mode's, since the top then checks
that pin against a stricter bound than the mode needs. The check fails on a
view with one arc raised by 5 ps, and on one whose ``scan_en`` constraint
is 1 ns stricter than the functional view's. With several corners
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
clock crossing lies on the boundary. The top keeps 60% of each boundary path
for its own flop, wire and repeaters, and the partition gets the rest. The
partition's SDC therefore sets 6.857 ns of maximum input and output delay in
func and bist and 24 ns in shift and capture, with 0 ns minimum, counted from
the clock pin of the partition register nearest the mean clock arrival. In
shift and capture ``rst_n`` is held high and leaves the budgeted inputs, and
``scan_en`` and ``scan_in[3:0]`` join them. The exception is the path from
``scan_en`` through each chain's end gate to ``scan_out``, which in capture
runs from the tester's pad to the next chain element at the top with no
register in the partition. It shares one core period between two top shares,
so in shift and capture ``scan_en`` has 18 ns of maximum input delay (45%,
the tester's 16 ns with the top's pad and tree) and ``scan_out`` 12 ns of
maximum output delay (30%, the top's hop). The mode files of the hand-off
name the reference register.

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
     - From their pads; ``scan_en`` also through the chain end gates to
       ``scan_out``
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - The partition's segment of each of the four chains

``pix_abort`` is the partition's only way to learn of the video reset, which
must invalidate its previous projections, so the top asserts it for the whole
video reset as well as for a frame that ends early.

Clocks and resets at the boundary
=================================

The partition has one clock pin, ``clk``, which carries the core clock at
87.5 MHz in func and bist and at 25 MHz in shift and capture. Its tree inside the
partition is built with the partition, and its insertion delay appears in the
Liberty views. The top's tree drives the pin early by that delay, so that the
partition's registers and the top's registers on the boundary paths are
balanced. Flat timing checks the result.

``rst_n`` at the partition is the core reset after the top's two-stage
release synchronizer. It asserts asynchronously with the ``rst_n`` pin and is
released on ``clk``, so its recovery and removal are timed across the
boundary like any other input. In ``test_mode`` the synchronizer passes the
``rst_n`` pin directly. The partition holds no synchronizer of its own.

Chip clocks and resets
======================

The chip's clocks come from its pads. The board timing behind each budget is
in the pad list, section "Board timing".

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - Clock
     - Frequency
     - Requirement
   * - ``clk``
     - 87.5 MHz, 25 MHz in shift
     - Duty cycle 50 +/- 1% and an edge of at most 0.5 ns, because the
       ``pnl_clk`` divider runs on the falling edge and each 1% of duty
       error moves ``pnl_clk`` by 0.11 ns against the panel data
   * - ``vid_pclk``
     - 25 MHz at most
     - Asynchronous to ``clk``. Video inputs arrive 2 to 18 ns after its
       rising edge.
   * - ``spi_sclk``
     - 10 MHz
     - Asynchronous to ``clk``, SPI mode 0, and runs only during transfers
   * - ``pnl_clk``
     - 43.75 MHz, output
     - ``clk`` divided by two on its falling edge and forwarded with the
       panel data, which changes on both of its edges

The sign-off timing holds 0.35 ns of setup and 0.05 ns of hold uncertainty
on every clock, so the board's jitter on ``clk`` must stay within them.

The resets and their minimum lengths are those of the interface
specification, section "Resets".

.. list-table::
   :header-rows: 1
   :widths: 24 36 40

   * - Reset
     - Clears
     - Minimum length
   * - ``rst_n`` low
     - Both levels
     - 4 cycles of the slower of ``clk`` and ``vid_pclk`` (160 ns at 25 MHz)
   * - ``CTRL.VID_RST`` set
     - Video capture, its clock crossing and the frame in progress
     - 4 cycles of ``vid_pclk``
   * - ``spi_cs_n`` high
     - The SPI shift logic
     - 100 ns

``rst_n`` asserts asynchronously everywhere and is released through two-stage
synchronizers in the core and pixel domains. Its path to every reset pin is
bounded by one core period.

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
     - The supply straps of the grid cross it, joined to each other by
       TopVia2 cuts and with no via below TopMetal1 inside the region
   * - Pads above it
     - ``mon[1]`` at die x = 3,577 to 3,657 um and ``mon[0]`` at x = 3,659
       to 3,739 um, two ``sg13g2_IOPadAnalog`` cells in the north pad row,
       core side unconnected
   * - Pads beside it on the east
     - None, I/O filler only

No signal pad stands beside the region, because its core pins would face the
barred layers. The empty region takes 19% of any 800 x 800 um density window
that covers it, and the rest of such a window is filled to reach the
kit's density minimum. The chip's DRC run checks this with the region empty.

Abstract
--------

``make keepout-abstract`` writes the abstract from the chip's final database
and layout into ``build/handoff/keepout/``. It holds a LEF macro
``joplin_fsc_keepout`` with a table of its pins and straps
(``joplin_fsc_keepout.txt``), a GDS clip of the chip around the region and a
picture of the clip.

The macro is of class BLOCK, because the monitor will stand in the region as
a hard block and the macro can hold its place in the next revision's
floorplan. Its outline is the region. Its shapes are written in die
coordinates, and its origin of (-3,482.8, -3,482.92) moves the region's
lower left corner to the macro's origin. Placed at (3,482.8, 3,482.92) with
orientation R0, it therefore lands every shape where it is written. The
macro has no obstruction, so Metal1 to Metal5 are free for the monitor
inside the outline. Its pins are the monitor pads' core-side pins and the
supply straps.

.. figure:: keepout_region.png
   :width: 60%

   The region (red outline) with the TopMetal1 straps (blue), the TopMetal2
   straps (green), their TopVia2 cuts and the top-metal fill, the core ring
   and the monitor pins (magenta) on the pads' inner edge, drawn by
   ``flow/scripts/keepout_picture.py`` from the clip of run f5.

The pads' pins do not reach the region. A strip of 35.08 um, which holds
the core ring, lies between the region's north edge (y = 3,832.92 um) and
the pads' inner edge (y = 3,868.0 um), so the abstract gives the pins at
the pads' core-side shapes, outside its outline. Neither pin is routed. ``pad``
joins only the bond pad of its ``mon`` port, and ``padres`` is left open.

.. list-table::
   :header-rows: 1
   :widths: 18 12 44 26

   * - Pin
     - Layer
     - Die coordinates (um)
     - Pad pin
   * - ``mon[0]``
     - Metal2
     - x = 3,685.105 to 3,709.875, y = 3,868.0 to 3,869.0
     - ``pad_n25_mon0`` ``pad``
   * -
     - Metal3
     - x = 3,685.105 to 3,709.875, y = 3,868.0 to 3,868.29
     -
   * - ``mon_padres[0]``
     - Metal2
     - x = 3,716.46 to 3,716.75, y = 3,868.0 to 3,900.82
     - ``pad_n25_mon0`` ``padres``
   * -
     - Metal3
     - x = 3,716.355 to 3,716.855, y = 3,868.0 to 3,868.29
     -
   * - ``mon[1]``
     - Metal2
     - x = 3,603.105 to 3,627.875, y = 3,868.0 to 3,869.0
     - ``pad_n24_mon1`` ``pad``
   * -
     - Metal3
     - x = 3,603.105 to 3,627.875, y = 3,868.0 to 3,868.29
     -
   * - ``mon_padres[1]``
     - Metal2
     - x = 3,634.46 to 3,634.75, y = 3,868.0 to 3,900.82
     - ``pad_n24_mon1`` ``padres``
   * -
     - Metal3
     - x = 3,634.355 to 3,634.855, y = 3,868.0 to 3,868.29
     -

Every strap is 4.0 um wide, and the straps of each net repeat every 75.6 um,
with VDD and VSS 37.8 um apart. The TopMetal1 straps run north to south
across the whole region. The TopMetal2 straps run east to west, and four of
the five VDD straps end at x = 3,810.6 um, the east edge of the last VDD
TopMetal1 strap, where the grid generator stopped them. The abstract gives
each strap clipped to the outline, and the 100 VDD and 64 VSS TopVia2 cuts
at their crossings, as the pins VDD and VSS.

.. list-table::
   :header-rows: 1
   :widths: 12 16 44 28

   * - Net
     - Layer
     - Centre lines (um)
     - Length inside (um)
   * - VDD
     - TopMetal1
     - x = 3,506.2, 3,581.8, 3,657.4, 3,733.0, 3,808.6
     - 350
   * - VSS
     - TopMetal1
     - x = 3,544.0, 3,619.6, 3,695.2, 3,770.8
     - 350
   * - VDD
     - TopMetal2
     - y = 3,506.32, 3,581.92, 3,657.52, 3,733.12, 3,808.72
     - 327.8, and 350 at y = 3,581.92
   * - VSS
     - TopMetal2
     - y = 3,544.12, 3,619.72, 3,695.32, 3,770.92
     - 350

The clip (``joplin_fsc_keepout_clip.gds``, top cell
``joplin_fsc_keepout_clip``) is cut from the chip's GDS with a border of
50 um, which takes in the core ring and the inner 15 um of the pads, where
the monitor pins are. It keeps die coordinates and the cell hierarchy. Inside
the region it holds the straps, their cuts and the top-metal fill, and also
Activ and GatPoly fill (56,387 and 23,530 um2 in runs f5 and f7), because the chip's
fill keeps only the metals out of the region. The monitor's layout needs that
fill kept away from its devices.

``make keepout-check`` holds the abstract to the database and to the clip.
From the database it finds no cell, no shape on Metal1 to Metal5, no via
below TopMetal1 and no row inside the region, places the macro at the stated
point and compares every pin and strap shape with the pads' pins and the
grid, in both directions. From the clip it finds no cell and no shape on
Metal1 to Metal5 or their vias inside the region, and every pin and strap of
the abstract drawn, and it reports the device-layer fill. ``make keepout-check-selftest``
moves the Metal2 shape of ``mon[0]`` 2 um east in a copy of the abstract and
requires the check to fail.

Joining the monitor
-------------------

In the next revision the monitor replaces the macro at the same point. Its
supply pins are joined to the TopMetal1 straps above it through TopVia1
cuts, which the grid script adds as it does for the partition: a macro grid
for the monitor's cell with a connection from its supply layer to
TopMetal1. The rule of no via below the straps holds only while the region
is empty. The TopVia2 cuts to the TopMetal2 straps are already in place.

The monitor's analog pins leave the region on its north edge and run on
Metal2 or Metal3 across the 35.08 um strip to the pads' pins at
y = 3,868.0 um. In the strip the database holds only the core ring and the
strap ends on TopMetal1 and TopMetal2, and no routing. The layout adds metal
fill there, which the next revision's fill draws around the new
connections. The strip lies outside the keep-out's routing blockage, so
these connections are routed before the signal nets, or the blockage is
widened to the pads over the monitor pads' span. The ``mon`` ports stay as
they are, and ``padres`` is joined where the monitor needs the pad's series
resistor.

Supplies and IR drop
====================

The core and the pad ring have their own supplies, and both levels share
the core's.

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
to the partition's pins, and the partition to 1.0% from its own pins. Sign-off
measured 0.43% at the top (58.95 mW of workload power, the partition's
10.74 mW included) and 0.042% in the partition in run f15; f13 gave 0.39%
and 0.042%.

The grid's TopMetal1 and TopMetal2 straps are 4.0 um wide at a pitch of
75.6 um for each net, and the core ring is 10 um wide on both layers, with
5 um between its VDD and VSS lines, since the kit's rule TM2.bR asks 5 um
beside TopMetal2 lines over 5 um wide that run side by side for over 50 um
(the ring's south and north sides). Every
core supply pad joins the ring. A block that is added to the grid later is
joined from these straps through its own vias, as the partition is.

Scan chains
===========

Every flop of both levels is an ``sg13g2_sdfrbpq_1`` scan flop, swapped in
before the power grid is built. Four chains run through both levels. Chain k
starts at the ``scan_in[k]`` pad, which drives the partition's ``scan_in[k]``
pin as in the RTL, passes the partition's segment k to its ``scan_out[k]``
pin, then the top's flops, and ends at the ``scan_out[k]`` pad through an AND
gate with ``scan_en``. ``scan_en`` drives the scan enable of every flop at
both levels, and ``scan_out`` is low whenever ``scan_en`` is low. The end
gates stand at their pads (in the partition, at its ports) and take
``scan_en`` from one buffer of their own on the net next to the pad or port,
since the path from the ``scan_en`` pad through them to the ``scan_out``
pads has only the 8 ns between the tester's input delay and its strobe.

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
``final`` for sign-off). The scan capture simulation (``make scan-capture``)
loads three pseudo-random patterns into the final netlists, gives one
capture edge with ``scan_en`` low and the other inputs held, and compares
every unloaded bit with one cycle of the netlists after synthesis in Icarus,
in which the SRAM outputs are unknown, so that the registers capturing them
are left out of the comparison.

Both shift and capture are constrained and signed off at both levels.
Capture, with ``test_mode`` high, is a mode of its own (``capture`` in the
SDCs, the sign-off configurations and the flat timing script): ``clk`` at
40 ns is the only clock, the pixel and SPI domains run on it through the
clock muxes, and every crossing of the functional modes is a path within
``clk`` with setup and hold. ``scan_en`` is not held there but timed from its
pad with the tester's 2 to 16 ns, so that its changes at the ends of each
shift are checked at every scan flop, chain end gate and ``scan_out`` pad.
The tester holds ``rst_n`` high, as in shift. The flow repairs hold in capture at the fast corner at both levels
after the clock tree, and the chip's ECO aligns the test clock branches in
capture and repairs hold in shift and capture on the routed database
(specification, section "Test-mode clocking"). The hand-off carries one SDC
for each mode, ``LEVEL_capture.sdc`` among them (section "Hand-off views").
The timing of capture is judged by static timing only, and no test patterns
are part of the hand-off, because the patterns are the test team's.

The chain lengths below are those of run f15 (``reports/scan_chains.txt`` of
the chip) with the shift lengths of its scan shift simulation. With the
clock gates, every gated bank is a clock segment of its own, so the chains
hold more lockup latches (31, 72, 88 and 112), and the stitcher balanced
them within 5.1% in f15 (0.9% in f13; the cause of the change was not
looked into), against the 10% that the specification allows. Chain 3 holds the ``pnl_clk`` divider, whose falling-edge flop
adds no shift cycle.

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - Chain
     - Partition flops
     - Top flops
     - Whole chain
     - Shift cycles
   * - 0
     - 1,196
     - 1,691
     - 2,887
     - 2,887
   * - 1
     - 1,195
     - 1,769
     - 2,964
     - 2,964
   * - 2
     - 1,195
     - 1,619
     - 2,814
     - 2,814
   * - 3
     - 1,195
     - 1,687
     - 2,882
     - 2,881

One load therefore takes 2,964 cycles, 118.6 us at 25 MHz. Each chain
starts with its partition segment, then runs through the top's segments in
the order of ``reports/scan_chains.txt``, with a lockup latch wherever the
clock net changes between rising-edge segments.

Test mode is entered with ``rst_n`` low, because ``test_mode`` switches the
pixel and SPI domains onto ``clk`` through the clock muxes. The tester then
sets ``test_mode``, releases ``rst_n``, which it holds high from then on,
and sets ``scan_en``. ``clk`` runs at 25 MHz. Every input other than the
clock is driven 2 to 16 ns after the rising edge of ``clk``, and every output
is strobed no earlier than 16 ns before the next rising edge (8 ns for
``pnl_clk``).

Hand-off views
==============

``make handoff`` collects the views of both levels from their final routed
databases, building whatever is missing, and fails unless the keep-out check
passes. Each level's views are copied to ``build/handoff/joplin_fsc/`` and
``build/handoff/motion_est/``, the keep-out abstract stays in
``build/handoff/keepout/``, and ``build/handoff/sha256.txt`` lists the
checksum of every file. ``make handoff RUN=<run>`` also writes
``build/handoff/manifest.txt`` with ``scripts/handoff_manifest.py``: the
run's name, the commit and whether its working tree was clean, and for each
level the verdict of the sign-off report in ``HANDOFF_SIGNOFF/<level>/``
(``build/signoff`` unless given) with the checksum of the handed-off GDS.
It fails, and writes no manifest, unless each report gives SIGNOFF PASS
and read that very GDS. When the views are handed off at a later commit
than the one that built the run, ``RUN_COMMIT=<commit>`` names that commit:
the manifest then lists every file changed since, and fails if any of them
is an input of the build or of sign-off (``Makefile``, ``rtl/``, ``tb/``,
``constraints/``, ``designs/``, ``signoff/`` and ``flow/``, where a change
to ``flow/signoff.mk``, which holds the sign-off and hand-off targets, is
listed but not refused). ``make handoff-manifest-selftest`` shows it
failing on a report of another GDS, on a failed report, without a run
name, after a change to the RTL since ``RUN_COMMIT`` and on an unknown
commit. Every Liberty view comes from an OpenROAD session of
its own with one corner loaded. Each SDC file holds one mode, written by
OpenSTA from the project's constraints with that mode selected, so that it
needs neither ``SIGNOFF_MODE`` nor the project's scripts. Its port budgets
name the reference register chosen at the slow corner, which sign-off picks
again at each corner.

In the table, LEVEL is ``joplin_fsc`` or ``motion_est``, CORNER is
``slow``, ``typ`` or ``fast``, and the paths are under ``build/handoff/``.
The run is entered when the views are handed off. The views of release 1.1,
which hold no capture SDC, were written by ``make handoff RUN=f15
RUN_COMMIT=fd15b64 HANDOFF_SIGNOFF=build/signoff_release`` at commit
01067af, from the databases of run f15 (built at commit fd15b64); the
manifest names the release runs' reports of both levels and the checksum
of each GDS they read. Release 1.0's views came from run f13. Release
1.1's GDS files were streamed by the GDS stage as it stood at commit
fd15b64, which wrote dates into the stream; from commit d6026ec the stage
writes none and gives the same bytes at any thread count, with the same
shapes (record ``runs/g2_reproducible_gds.rst``).

.. list-table::
   :header-rows: 1
   :widths: 34 22 30 14

   * - File
     - Stage (make target)
     - Script
     - Run
   * - ``LEVEL/LEVEL.gds``
     - ``LEVEL.gds``
     - ``flow/scripts/gds.py`` with ``fill.py``, and at the chip
       ``sealring.sh``
     - run f15
   * - ``LEVEL/LEVEL.lef``
     - ``LEVEL.abstract``, slow session
     - ``flow/scripts/abstract.tcl``
     - run f15
   * - ``LEVEL/LEVEL_CORNER.lib``
     - ``LEVEL.abstract``, one session a corner
     - ``flow/scripts/abstract.tcl``
     - run f15
   * - ``LEVEL/LEVEL.v``
     - ``LEVEL.final``
     - ``flow/scripts/final.tcl``
     - run f15
   * - ``LEVEL/LEVEL_CORNER.spef``
     - ``LEVEL.final``
     - ``flow/scripts/final.tcl`` with ``extract.tcl``
     - run f15
   * - ``LEVEL/LEVEL_func.sdc``, ``LEVEL_bist.sdc``, ``LEVEL_shift.sdc``
     - ``handoff``, one session a mode
     - ``flow/scripts/handoff_sdc.tcl`` on ``constraints/LEVEL.sdc``
     - run f15
   * - ``LEVEL/LEVEL_capture.sdc``
     - ``handoff``, one session
     - ``flow/scripts/handoff_sdc.tcl`` on ``constraints/LEVEL.sdc``
     - --
   * - ``keepout/joplin_fsc_keepout.lef``, ``joplin_fsc_keepout.txt``
     - ``keepout-abstract``
     - ``flow/scripts/keepout_abstract.tcl``
     - run f15
   * - ``keepout/joplin_fsc_keepout_clip.gds``
     - ``keepout-abstract``
     - ``flow/scripts/keepout_clip.py``
     - run f15
   * - ``keepout/joplin_fsc_keepout.png``
     - ``keepout-abstract``
     - ``flow/scripts/keepout_picture.py``
     - run f15
   * - ``sha256.txt``
     - ``handoff``
     - ``sha256sum`` over every file above
     - run f15
   * - ``manifest.txt``
     - ``handoff RUN=<run>``
     - ``scripts/handoff_manifest.py``
     - run f15

The chip's GDS holds the partition merged, the pad ring, seal ring and fill.
The partition's GDS holds its own fill up to TopMetal1 and leaves TopMetal2
to the top. The LEF views have pins, obstructions and supply pins. The
netlists carry scan and the clock tree, without filler cells. The SPEF files
are extracted with the kit's rules, at nominal for the typical corner and
with the capacitance scaled by 1.12 and 0.88 for the slow and fast ones.

Open limits
===========

Run f15 (commit fd15b64, built for release 1.1) gave SIGNOFF PASS for
``motion_est`` and ``joplin_fsc`` from one ``make signoff`` in a fresh
clone (the chip's sign-off run again on the same databases after its first
run was killed for want of memory), and every own check passed on both
levels' databases. Run f13 (commit 9b9d9ad) did the same for release 1.0.
The items below are the project's own checks, design targets and known
faults, each with its figure. The items that stand open are listed in the
README, section "Status", under "Open".

The kit's rules beyond sign-off's drc check
-------------------------------------------

Sign-off's drc check runs the kit's main deck with the kit's cells as black
boxes, and leaves the kit's extra rules out of a chip of this size. The own
checks ``make kit-drc`` (both of the kit's decks in full, the extra rules on
overlapping clips) and ``make wide-space`` (the kit's wide-line space rules,
which the kit's deck reports no marker of in the installed KLayout) add
them. In run f25 (commit 7a5b8ce) both pass on the partition; on the chip
``wide-space`` passes and ``kit-drc`` finds 69 markers of the kit's
recommended rule Pad.d1R, 11.2 um from a pad opening to Activ. Each lies
between a bond pad's opening and the Activ that the kit's I/O cell beside it
draws 6 um inside its edge, 8.14 um away, since the floorplan places the
kit's bond pad against the I/O cell's outer edge. The layouts of release 1.1
and of commits before de9b0f5 also draw the core ring's TopMetal2 lines
3 um apart, breaking TM2.bR, and in commit 7d67a2f's layout the top routed
over the partition's fill inside its east edge, breaking M3Fil.c; neither
is in f25. The names of these items at hand-off are in the README, section
"Known issues".

Antennas in process order
-------------------------

The project's antenna check counts a diode only once the layers built so
far join it. It passed at both levels in every run from f12 to f20 that ran it, and in f15b. In f11 it found
one gate at the chip, inside frame macro 3 behind its ``A_BIST_ADDR[5]``
pin, at a ratio of 209.4 against 200 on Metal2. Of that, 68 is the macro's
own Metal2 between the pin and the gate, which the SRAM's LEF states on the
pin (``ANTENNAMAXAREACAR``, up to 70 on the frame and projection macros)
and the router leaves out, and 140 is a 139 um Metal2 run of the chip's.
From commit 952f9d3 the global route stage gives each macro input a gate
area reduced by the macro's own ratio, so that the router's check and
repair at global route, routing and the ECO stage hold the sum to 200. On
f11's routed chip the router then reads 213.9 at that pin, and its repair
joins a diode on Metal2 there. The kit's antenna deck, which sign-off runs,
passes in every run.

In run f21 (commit faddf27) the check found one gate inside the partition,
at ``fanout7356/A`` on a net of the placer's fanout buffers, at 200.33
against 200: 0.72 of Metal1 and 199.61 of Metal2, with the net's driver
joined only above Metal2. The router's check read 199.61 as the cumulative
ratio, since it leaves out the Metal1 of the pin, and passed the net, as
did the kit's deck, which counts the driver's diffusion. From commit
e09d9ec every net within 10% of a limit in the router's view gets a diode
after detailed routing and after each ECO route (``repair_antennas
-ratio_margin 10``), and the touched nets are routed again while a round
adds any. In run f22 that added 23 diodes at the partition and 14 at the
chip, over the route and ECO stages, and the check passed at both levels.

Panel data-to-clock skew
------------------------

The clock stage builds the panel branch as the specification's section
"Panel branch" gives it. In run f15 (commit fd15b64) the panel registers'
clock arrivals spread 0.036 ns at the slow corner and 0.012 ns at the fast
one, and the skews at the pads lay from -0.629 to -0.108 ns at the slow
corner (spread 0.520 ns) and from -0.524 to +0.192 ns at the fast one
(0.715 ns), inside the limit of 0.8 ns and the design targets (latest
0.00 and +0.35 ns, spread 0.54 and 0.78 ns). The panel's setup slack,
with the flex's 0.1 ns and the duty-cycle error in the constraints, was
+0.170 ns at slow and +0.223 ns at fast. The second build f15b, at another
thread count, and the earlier builds f14 and f14b gave the same panel
figures to the picosecond. The ECO step's panel section found nothing to
do in any of them.

Clock skew on ``clk``
---------------------

The project's clock report holds the register spread on ``clk`` to 0.8 ns
in each skew group. Run f15 measured 0.723 ns at the slow corner and
0.338 ns at the fast one over the core registers (f15b: 0.740 and 0.372 ns),
and 0.036 and 0.012 ns over the panel branch. The chip's ECO delays the
early gated branches and one channel tree by clock buffers.

Shadow vectors before the first display frame
---------------------------------------------

A frame is accepted only when the other buffer is empty or shown, so a frame
whose first pixel comes while the other buffer is filling or complete is
dropped and counted in ``DROP_COUNT``. Only one buffer fills at a time, and
no later frame writes over the shadow vectors of a frame that waits to be
shown. With ``CTRL.DISP_EN`` clear, the first frame after ``rst_n``, a BIST
run or the last display frame start is kept, and later frames are dropped
until it has been shown. Software no longer needs to set ``CTRL.DISP_EN``
before the first frame arrives. With ``CTRL.DISP_EN`` set, no frame is
dropped when frames are as far apart as the interface specification gives
in its section "Minimum gap between frames".

The rule of release 1.0 accepted a frame while the other buffer still waited
for its ``vec_done``, and the later frame's medians then overwrote the
earlier frame's shadow vectors. The fix is in the RTL from commit 4e8e29d. It
is a change after RTL freeze, made because the bench run ``shadow`` failed
on the released RTL. Release 1.0's databases (run f13) carry the old rule;
release 1.1 (run f15) carries the fix.

Cell count
----------

With the register banks behind clock gates, synthesis gives 26,493 cells
without ABC's buffers (15,670 at the chip and 10,823 in the partition, runs
f6 and f7), under the 32,000 of the plan, which the specification now replaces by
this figure.
