=====================
JOPLIN-FSC pad list
=====================

JOPLIN-FSC sits in a 100-pin LQFP with 25 leads on each side, and 95 of the
100 leads are bonded to pads. Every digital input uses ``sg13g2_IOPadIn`` and
every output ``sg13g2_IOPadOut16mA``, the two monitor pins use
``sg13g2_IOPadAnalog`` with the core side unconnected, and 16 pads carry the
supplies: four each of core VDD and VSS and of pad ring IOVDD and IOVSS. The
core supply pads stand on the west and south sides only, because the 50 leads
of the north and east sides are taken by the 40 panel and LED pads, the eight
pad ring supplies spread through that group, and the two monitor pads.

.. list-table::
   :header-rows: 1
   :widths: 12 8 14 66

   * - Side
     - Pads
     - Leads
     - Contents
   * - West
     - 24
     - 1 to 24
     - Video input (20), centred on the mouth of the band 1 channel, and one
       VDD and VSS pair at each end of the side
   * - South
     - 21
     - 30 to 50
     - SPI, interrupt, clock, reset, test pins and two VDD and VSS pairs, in
       the eastern half
   * - East
     - 25
     - 51 to 75
     - Panel data 19 to 0 with ``pnl_clk`` between data 16 and 15, and two
       IOVDD and IOVSS pairs
   * - North
     - 25
     - 76 to 100
     - LED enables, ``pnl_show``, ``pnl_plane``, ``pnl_row``,
       ``pnl_valid``, panel data 31 to 20 and two IOVDD and IOVSS pairs, west
       of the keep-out, and ``mon[1:0]`` above it

Leads are numbered counter-clockwise seen from the top, with lead 1 at the
north end of the west side. Each pad's instance name gives its side and its
number along that side, counted clockwise as in the chip's top-level RTL:
``pad_w01`` stands at the south end of the west side, ``pad_n01`` at the west
end of the north side, ``pad_e01`` at the north end of the east side and
``pad_s01`` at the east end of the south side. The k-th pad of a side is
bonded to the k-th bonded lead of that side, counted clockwise too, so no two
wires can cross. Leads 25 to 29, round the south-west corner, are not bonded.
The board may leave them open or tie them to ground.

The panel pads run from lead 100 to lead 51 in the panel flex connector's
order (``led_en[2]`` first, ``pnl_data[0]`` last), with only the two monitor
leads, 77 and 76, between the north and east parts of the group.

Package and bonding
===================

Lead frame and rules
--------------------

The lead frame is assumed for a 14 x 14 mm 100-pin LQFP with 0.5 mm lead
pitch, since no package drawing has been issued for the die. It must be
replaced by the drawing of the chosen package, and the bonding check run
again, before the bonding diagram goes to assembly. The rules are the
customary ones for 25 um gold ball bonding. The bonding check and the
generator of this list read the same table.

.. begin generated lead frame
   written by scripts/pad_list.py (make pad-list) from doc/lead_frame.tsv
   and the pads of the chip's floorplan; edit those, not this text

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - Rule
     - Value
     - Reason
   * - Package body, square, with the die centred on it
     - 14.0 mm
     - Body of the 100-pin LQFP
   * - Leads on each side
     - 25
     - 100 leads at 0.5 mm pitch, 25 a side
   * - Outer lead pitch at the body edge
     - 0.50 mm
     - Pitch of the 14 x 14 mm 100-pin LQFP
   * - Inner lead tips lie on a line parallel to each die edge, this far from the die centre
     - 4.00 mm
     - Assumed frame: a 7.4 mm square paddle and 0.3 mm from its edge to the tips
   * - Inner lead tip pitch along that line, the tips centred on the side
     - 0.20 mm
     - Assumed frame: etched inner leads of 0.1 mm with 0.1 mm spaces
   * - Leads left without a wire
     - 25 26 27 28 29
     - West has 24 pads and south 21, and these five leads round the south-west corner are farthest from them
   * - Longest wire, bond pad to lead tip in plan view
     - 4.00 mm
     - A longer 25 um gold wire sags and is swept by the mould compound
   * - Largest angle of a wire from its pad's normal
     - 45 deg
     - A steeper wire leaves its bond pad over the neighbouring ball, where the capillary needs room
   * - Least distance between the centre lines of two wires in plan view
     - 0.050 mm
     - Two wire diameters, so that a swept wire cannot touch its neighbour
   * - Wires that cross another wire
     - 0
     - A crossing needs a higher loop and shorts under sweep

In die coordinates (um) the inner lead tips lie as follows.

.. list-table::
   :header-rows: 1
   :widths: 14 16 20 50

   * - Side
     - Leads
     - Tip line
     - Tips
   * - West
     - 1 to 25
     - x = -1,906
     - y = 4,494 (lead 1) to -306 (lead 25)
   * - South
     - 26 to 50
     - y = -1,906
     - x = -306 (lead 26) to 4,494 (lead 50)
   * - East
     - 51 to 75
     - x = 6,094
     - y = -306 (lead 51) to 4,494 (lead 75)
   * - North
     - 76 to 100
     - y = 6,094
     - x = 4,494 (lead 76) to -306 (lead 100)

.. end generated lead frame

The pad rows keep every wire within 42 degrees of its pad's normal, 3 degrees
inside the rule. A die placed 0.1 mm off centre on the paddle turns the widest
wires by about 1.6 degrees, and a die turned by 1 degree turns them by about
0.5 degrees, so such a die still bonds within the rule.

Pad rows
--------

A wire that leaves its bond pad at 42 degrees over the 2,011 um between the
bond pads (105 um inside the die edge) and the tip line reaches 1,811 um
along the side. Each row is placed so that its end pads stay within that
distance of their leads' tips. The pad positions below are bond pad centres
in die coordinates.

- West. The video pads keep the 82 um pitch, centred on the band 1 channel
  at y = 1,612 um. The VDD and VSS pairs stand at 3% and 85% of the pad row,
  the northern pair mirrored (``pad_w23_vss`` below ``pad_w24_vdd``). The
  widest wire, ``vid_rgb[15]`` to lead 3, leaves at 40.3 degrees.
- North. The 23 panel pads end at the keep-out's western edge
  (x = 3,482.8 um), and ``mon[1:0]`` stand above the keep-out. Lead 100's
  tip lies at x = -306 um, so ``pad_n01`` must stand at x = 1,505 um or
  west of it. From the last pad's centre at x = 3,442 um the 22 steps must
  therefore be at least 88 um. The row uses 89 um and puts ``pad_n01`` at
  x = 1,484 um (41.7 degrees). At the 82 um minimum pitch it would stand at
  x = 1,638 um and leave at 44.0 degrees.
- East. The 25 pads run south from the keep-out's southern edge
  (y = 3,482.92 um) at 82 um. The widest wire, ``pnl_data[0]`` to lead 51,
  leaves at 41.5 degrees.
- South. The 21 pads keep the 81 um pitch in the eastern half, from
  x = 2,139 um to 3,759 um. Leads 26 to 29 lie west of them, and the widest
  wire, ``scan_out[3]`` to lead 30, leaves at 39.3 degrees.

The panel group spans x = 1,484 to 3,442 um on the north side and
y = 1,472 to 3,440 um on the east side. Five north pads (``led_en[2:0]``,
``pnl_show`` and ``pnl_plane``) and ``pad_n06_iovdd`` stand above the frame
macros, which reach x = 1,984 um. No cell rows lie between those macros and
the pad ring, so the output registers of ``pnl_show`` and ``pnl_plane`` are
placed at the macros' east end, 0.3 to 0.4 mm from their pads in the placed
chip. The LED enables carry no board timing and reach their pads through
buffers.

Bonding diagram
---------------

.. figure:: bonding_diagram.png
   :width: 100%

   Bonding diagram of the chip floorplan, drawn by
   ``scripts/bonding_diagram.py`` (``make pad-list``). Leads are brown, the
   unbonded leads pale, pad cells grey with their bond pads yellow, the
   keep-out red, and wires blue. A wire that breaks a rule would be drawn
   red.

The figures below come from ``make bonding`` on the chip floorplan with the
pad rows above.

.. begin generated bonding figures
   written by scripts/pad_list.py (make pad-list) from doc/lead_frame.tsv
   and the pads of the chip's floorplan; edit those, not this text

.. list-table::
   :header-rows: 1
   :widths: 22 18 40 20

   * - Figure
     - Value
     - Where
     - Rule
   * - Longest wire
     - 2.692 mm
     - ``pad_n01_led_en2``, lead 100
     - 4.00 mm
   * - Widest angle
     - 41.7 deg
     - ``pad_n01_led_en2``, lead 100
     - 45 deg
   * - Closest wires
     - 63.2 um
     - ``pad_e25_pnl_data0`` and ``pad_e24_pnl_data1``
     - 50 um
   * - Crossings
     - 0
     - --
     - 0
   * - Unbonded leads
     - 25 26 27 28 29
     - --
     - --

.. end generated bonding figures

Pad ring supplies
-----------------

Every IOVDD and IOVSS pair stands inside the panel group, with panel pads on
both sides of it along the ring.

.. begin generated pad ring supplies
   written by scripts/pad_list.py (make pad-list) from doc/lead_frame.tsv
   and the pads of the chip's floorplan; edit those, not this text

.. list-table::
   :header-rows: 1
   :widths: 16 40 22 22

   * - Leads
     - Pads
     - Panel pad before
     - Panel pad after
   * - 95 and 94
     - ``pad_n06_iovdd`` and ``pad_n07_iovss``
     - ``pnl_plane``
     - ``pnl_row``
   * - 83 and 82
     - ``pad_n18_iovdd`` and ``pad_n19_iovss``
     - ``pnl_data[24]``
     - ``pnl_data[23]``
   * - 68 and 67
     - ``pad_e08_iovdd`` and ``pad_e09_iovss``
     - ``pnl_data[14]``
     - ``pnl_data[13]``
   * - 56 and 55
     - ``pad_e20_iovdd`` and ``pad_e21_iovss``
     - ``pnl_data[4]``
     - ``pnl_data[3]``

Along the ring the pairs split the 40 panel and LED pads into runs of 5, 10, 11, 10 and 4 pads.

.. end generated pad ring supplies

Board timing
============

Each I/O budget of the chip's constraints rests on the board timing below.
Times are at the package pins. Outputs drive a 10 pF load. The budgets hold
in the ``func`` and ``bist`` modes, and the scan timing in ``shift`` and
``capture``.

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - Group
     - Pins
     - Board timing
   * - Core clock
     - ``clk``
     - 87.5 MHz (11.428 ns), with a duty cycle of 50 +/- 1% and an edge
       (10 to 90%) of at most 0.5 ns at the pin. 25 MHz (40 ns) in scan
       shift and capture.
   * - Reset
     - ``rst_n``
     - Asynchronous. Its minimum length is given in the interface
       specification, section "Resets".
   * - Pixel clock
     - ``vid_pclk``
     - 25 MHz at most (40 ns).
   * - Video
     - ``vid_vs``, ``vid_hs``, ``vid_de``, ``vid_rgb[15:0]``
     - The video source changes them 2 ns to 18 ns after the rising edge of
       ``vid_pclk``. From the last pixel of one frame to the first
       pixel of the next, at least 47 us (4,100 core cycles, the
       interface specification's section "Minimum gap between frames"),
       or frames are dropped with ``CTRL.DISP_EN`` set.
   * - Forwarded clock
     - ``pnl_clk``
     - ``clk`` divided by two (22.856 ns). Each edge falls in the middle of
       a transfer.
   * - Panel
     - ``pnl_data[31:0]``, ``pnl_valid``, ``pnl_row``, ``pnl_plane``,
       ``pnl_show``
     - The panel samples on both edges of ``pnl_clk`` with 4.5 ns of setup
       and 1.0 ns of hold. The flex and board traces of these pins must match
       that of ``pnl_clk`` in delay to within 0.1 ns, the flex share of the
       panel budget.
   * - Level
     - ``led_en[2:0]``, ``irq``
     - No board timing. Each output settles within one core cycle of its
       register.
   * - SPI clock
     - ``spi_sclk``
     - 10 MHz at most (100 ns), mode 0.
   * - SPI input
     - ``spi_mosi``, ``spi_cs_n``
     - The host changes them at most 40 ns after the falling edge of
       ``spi_sclk``, and never before it.
   * - SPI output
     - ``spi_miso``
     - Launched on the rising edge of ``spi_sclk`` and sampled by the host
       on the next rising edge. The board's delay and the host's setup time
       may take 45 ns together, and the host needs no hold time.
   * - Static
     - ``test_mode``
     - Low in functional use, high throughout scan shift and capture.
   * - Scan input
     - ``scan_en``, ``scan_in[3:0]``
     - Low in functional use. In shift and capture the tester changes them
       2 ns to 16 ns after the rising edge of ``clk``; ``scan_en`` is high
       in shift and low in capture, and its changes between the two keep
       the same timing.
   * - Scan output
     - ``scan_out[3:0]``
     - In shift the tester strobes them no earlier than 16 ns before the
       next rising edge of ``clk``. In capture they are low, since each
       chain's end is gated by ``scan_en``, and they show the last flop of
       each chain by that strobe in the cycle in which ``scan_en`` rises.
   * - Analog
     - ``mon[1:0]``
     - Reserved for the process monitor, not connected in the core.

In shift and capture the tester drives every other input with the scan input
timing, holds ``rst_n`` high, and strobes every other output with the scan
output timing, except ``pnl_clk``. Its divider is clocked on the falling edge of
``clk``, so the tester strobes it no earlier than 8 ns before the next
rising edge.

Panel budget
------------

Data and ``pnl_clk`` leave through equal pads, so the 4.2 ns pad delay
cancels apart from its variation. The panel budget, with its rows for both
corners, is derived in the specification, section "Panel clock", and is the
one that the chip's constraints carry. From the board it takes the panel's
4.5 ns of setup and 1.0 ns of hold, the flex share of 0.1 ns and a ``clk``
duty-cycle error of 1%. The output delays of the panel pins are therefore
4.6 ns and -1.1 ns against both edges of ``pnl_clk``. The duty cycle enters
the budget because ``pnl_clk`` is divided on the falling edge of ``clk``.
Each 1% of duty error moves ``pnl_clk`` by 0.11 ns against the data, which
the constraints add to the uncertainty of the paths that ``pnl_clk``
captures, and which is why the core clock needs 50 +/- 1% and a sharp edge.

Hold slack at the panel at the slow corner is
5.714 - 1.0 - 0.1 - 0.05 - 0.11 - 0.56 - 0.54, about 3.35 ns (half transfer,
panel hold, flex share, hold uncertainty, duty-cycle error, OCV on the
unshared paths and the earliest skew of the design target), so hold places
no limit on the flex.
The package takes little of the flex share. In the assumed lead frame the
wire and inner lead of every panel pin differ in length from those of
``pnl_clk`` by at most 1.5 mm, about 0.01 ns.

Pad delays
----------

The pad delays below come from the kit's Liberty tables, read in OpenSTA with
an ``sg13g2_buf_4`` edge at each input pad and a flip-flop driving each output
pad, without derating.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Arc
     - Slow
     - Typical
     - Fast
   * - ``sg13g2_IOPadIn``, rising
     - 0.10 ns
     - 0.07 ns
     - 0.04 ns
   * - ``sg13g2_IOPadIn``, falling
     - 0.74 ns
     - 0.47 ns
     - 0.31 ns
   * - ``sg13g2_IOPadOut16mA`` at 10 pF, rising
     - 4.37 ns
     - 2.66 ns
     - 1.86 ns
   * - ``sg13g2_IOPadOut16mA`` at 10 pF, falling
     - 4.06 ns
     - 2.27 ns
     - 1.50 ns
   * - Edge at the pin at 10 pF, rising and falling
     - 3.5 to 3.7 ns
     - 2.3 to 2.4 ns
     - 1.6 to 1.7 ns
   * - Liberty load limit of the output pad
     - 2.1 pF
     - 4.2 pF
     - 6.5 pF

The output pads' delay tables reach 15 pF, but their load limit lies below
the 10 pF of the board. Sign-off therefore holds the output pad pins to the
range of their tables.

Pads by lead
============

Each table lists one side in lead order. The position is the centre of the
pad's bond pad in die coordinates, the wire runs from it to the lead's tip,
and its angle is taken from the pad's normal. The timing column names the
pad's group in the board timing table.

.. begin generated pads
   written by scripts/pad_list.py (make pad-list) from doc/lead_frame.tsv
   and the pads of the chip's floorplan; edit those, not this text

West side, leads 1 to 25
------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 22 13 19 7 7 7 7 12

   * - Lead
     - Instance
     - Signal
     - Cell
     - x (um)
     - y (um)
     - Wire (mm)
     - Angle (deg)
     - Timing
   * - 1
     - ``pad_w24_vdd``
     - VDD
     - ``sg13g2_IOPadVdd``
     - 105
     - 3458
     - 2.26
     - 27.3
     - core supply
   * - 2
     - ``pad_w23_vss``
     - VSS
     - ``sg13g2_IOPadVss``
     - 105
     - 3376
     - 2.21
     - 24.5
     - core supply
   * - 3
     - ``pad_w22_vid_rgb15``
     - ``vid_rgb[15]``
     - ``sg13g2_IOPadIn``
     - 105
     - 2391
     - 2.64
     - 40.3
     - Video
   * - 4
     - ``pad_w21_vid_rgb14``
     - ``vid_rgb[14]``
     - ``sg13g2_IOPadIn``
     - 105
     - 2309
     - 2.56
     - 38.2
     - Video
   * - 5
     - ``pad_w20_vid_rgb13``
     - ``vid_rgb[13]``
     - ``sg13g2_IOPadIn``
     - 105
     - 2227
     - 2.49
     - 36.1
     - Video
   * - 6
     - ``pad_w19_vid_rgb12``
     - ``vid_rgb[12]``
     - ``sg13g2_IOPadIn``
     - 105
     - 2145
     - 2.42
     - 33.9
     - Video
   * - 7
     - ``pad_w18_vid_rgb11``
     - ``vid_rgb[11]``
     - ``sg13g2_IOPadIn``
     - 105
     - 2063
     - 2.36
     - 31.5
     - Video
   * - 8
     - ``pad_w17_vid_rgb10``
     - ``vid_rgb[10]``
     - ``sg13g2_IOPadIn``
     - 105
     - 1981
     - 2.30
     - 29.0
     - Video
   * - 9
     - ``pad_w16_vid_rgb9``
     - ``vid_rgb[9]``
     - ``sg13g2_IOPadIn``
     - 105
     - 1899
     - 2.24
     - 26.3
     - Video
   * - 10
     - ``pad_w15_vid_rgb8``
     - ``vid_rgb[8]``
     - ``sg13g2_IOPadIn``
     - 105
     - 1817
     - 2.19
     - 23.6
     - Video
   * - 11
     - ``pad_w14_vid_de``
     - ``vid_de``
     - ``sg13g2_IOPadIn``
     - 105
     - 1735
     - 2.15
     - 20.7
     - Video
   * - 12
     - ``pad_w13_vid_vs``
     - ``vid_vs``
     - ``sg13g2_IOPadIn``
     - 105
     - 1653
     - 2.11
     - 17.7
     - Video
   * - 13
     - ``pad_w12_vid_pclk``
     - ``vid_pclk``
     - ``sg13g2_IOPadIn``
     - 105
     - 1571
     - 2.08
     - 14.6
     - Pixel clock
   * - 14
     - ``pad_w11_vid_hs``
     - ``vid_hs``
     - ``sg13g2_IOPadIn``
     - 105
     - 1489
     - 2.05
     - 11.4
     - Video
   * - 15
     - ``pad_w10_vid_rgb7``
     - ``vid_rgb[7]``
     - ``sg13g2_IOPadIn``
     - 105
     - 1407
     - 2.03
     - 8.1
     - Video
   * - 16
     - ``pad_w09_vid_rgb6``
     - ``vid_rgb[6]``
     - ``sg13g2_IOPadIn``
     - 105
     - 1325
     - 2.02
     - 4.8
     - Video
   * - 17
     - ``pad_w08_vid_rgb5``
     - ``vid_rgb[5]``
     - ``sg13g2_IOPadIn``
     - 105
     - 1243
     - 2.01
     - 1.5
     - Video
   * - 18
     - ``pad_w07_vid_rgb4``
     - ``vid_rgb[4]``
     - ``sg13g2_IOPadIn``
     - 105
     - 1161
     - 2.01
     - 1.9
     - Video
   * - 19
     - ``pad_w06_vid_rgb3``
     - ``vid_rgb[3]``
     - ``sg13g2_IOPadIn``
     - 105
     - 1079
     - 2.02
     - 5.3
     - Video
   * - 20
     - ``pad_w05_vid_rgb2``
     - ``vid_rgb[2]``
     - ``sg13g2_IOPadIn``
     - 105
     - 997
     - 2.03
     - 8.6
     - Video
   * - 21
     - ``pad_w04_vid_rgb1``
     - ``vid_rgb[1]``
     - ``sg13g2_IOPadIn``
     - 105
     - 915
     - 2.05
     - 11.8
     - Video
   * - 22
     - ``pad_w03_vid_rgb0``
     - ``vid_rgb[0]``
     - ``sg13g2_IOPadIn``
     - 105
     - 833
     - 2.08
     - 15.0
     - Video
   * - 23
     - ``pad_w02_vss``
     - VSS
     - ``sg13g2_IOPadVss``
     - 105
     - 548
     - 2.06
     - 12.7
     - core supply
   * - 24
     - ``pad_w01_vdd``
     - VDD
     - ``sg13g2_IOPadVdd``
     - 105
     - 466
     - 2.09
     - 15.9
     - core supply
   * - 25
     - --
     - not bonded
     - --
     - --
     - --
     - --
     - --
     - --

South side, leads 26 to 50
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 22 13 19 7 7 7 7 12

   * - Lead
     - Instance
     - Signal
     - Cell
     - x (um)
     - y (um)
     - Wire (mm)
     - Angle (deg)
     - Timing
   * - 26
     - --
     - not bonded
     - --
     - --
     - --
     - --
     - --
     - --
   * - 27
     - --
     - not bonded
     - --
     - --
     - --
     - --
     - --
     - --
   * - 28
     - --
     - not bonded
     - --
     - --
     - --
     - --
     - --
     - --
   * - 29
     - --
     - not bonded
     - --
     - --
     - --
     - --
     - --
     - --
   * - 30
     - ``pad_s21_scan_out3``
     - ``scan_out[3]``
     - ``sg13g2_IOPadOut16mA``
     - 2139
     - 105
     - 2.60
     - 39.3
     - Scan output
   * - 31
     - ``pad_s20_scan_out2``
     - ``scan_out[2]``
     - ``sg13g2_IOPadOut16mA``
     - 2220
     - 105
     - 2.52
     - 37.2
     - Scan output
   * - 32
     - ``pad_s19_scan_out1``
     - ``scan_out[1]``
     - ``sg13g2_IOPadOut16mA``
     - 2301
     - 105
     - 2.45
     - 35.0
     - Scan output
   * - 33
     - ``pad_s18_scan_out0``
     - ``scan_out[0]``
     - ``sg13g2_IOPadOut16mA``
     - 2382
     - 105
     - 2.39
     - 32.6
     - Scan output
   * - 34
     - ``pad_s17_scan_in3``
     - ``scan_in[3]``
     - ``sg13g2_IOPadIn``
     - 2463
     - 105
     - 2.33
     - 30.2
     - Scan input
   * - 35
     - ``pad_s16_scan_in2``
     - ``scan_in[2]``
     - ``sg13g2_IOPadIn``
     - 2544
     - 105
     - 2.27
     - 27.6
     - Scan input
   * - 36
     - ``pad_s15_scan_in1``
     - ``scan_in[1]``
     - ``sg13g2_IOPadIn``
     - 2625
     - 105
     - 2.22
     - 24.8
     - Scan input
   * - 37
     - ``pad_s14_scan_in0``
     - ``scan_in[0]``
     - ``sg13g2_IOPadIn``
     - 2706
     - 105
     - 2.17
     - 22.0
     - Scan input
   * - 38
     - ``pad_s13_scan_en``
     - ``scan_en``
     - ``sg13g2_IOPadIn``
     - 2787
     - 105
     - 2.13
     - 19.0
     - Scan input
   * - 39
     - ``pad_s12_test_mode``
     - ``test_mode``
     - ``sg13g2_IOPadIn``
     - 2868
     - 105
     - 2.09
     - 15.9
     - Static
   * - 40
     - ``pad_s11_vdd``
     - VDD
     - ``sg13g2_IOPadVdd``
     - 2949
     - 105
     - 2.06
     - 12.7
     - core supply
   * - 41
     - ``pad_s10_vss``
     - VSS
     - ``sg13g2_IOPadVss``
     - 3030
     - 105
     - 2.04
     - 9.5
     - core supply
   * - 42
     - ``pad_s09_rst_n``
     - ``rst_n``
     - ``sg13g2_IOPadIn``
     - 3111
     - 105
     - 2.02
     - 6.2
     - Reset
   * - 43
     - ``pad_s08_clk``
     - ``clk``
     - ``sg13g2_IOPadIn``
     - 3192
     - 105
     - 2.01
     - 2.8
     - Core clock
   * - 44
     - ``pad_s07_vss``
     - VSS
     - ``sg13g2_IOPadVss``
     - 3273
     - 105
     - 2.01
     - 0.6
     - core supply
   * - 45
     - ``pad_s06_vdd``
     - VDD
     - ``sg13g2_IOPadVdd``
     - 3354
     - 105
     - 2.02
     - 4.0
     - core supply
   * - 46
     - ``pad_s05_irq``
     - ``irq``
     - ``sg13g2_IOPadOut16mA``
     - 3435
     - 105
     - 2.03
     - 7.3
     - Level
   * - 47
     - ``pad_s04_spi_miso``
     - ``spi_miso``
     - ``sg13g2_IOPadOut16mA``
     - 3516
     - 105
     - 2.05
     - 10.6
     - SPI output
   * - 48
     - ``pad_s03_spi_mosi``
     - ``spi_mosi``
     - ``sg13g2_IOPadIn``
     - 3597
     - 105
     - 2.07
     - 13.9
     - SPI input
   * - 49
     - ``pad_s02_spi_cs_n``
     - ``spi_cs_n``
     - ``sg13g2_IOPadIn``
     - 3678
     - 105
     - 2.10
     - 17.0
     - SPI input
   * - 50
     - ``pad_s01_spi_sclk``
     - ``spi_sclk``
     - ``sg13g2_IOPadIn``
     - 3759
     - 105
     - 2.14
     - 20.1
     - SPI clock

East side, leads 51 to 75
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 22 13 19 7 7 7 7 12

   * - Lead
     - Instance
     - Signal
     - Cell
     - x (um)
     - y (um)
     - Wire (mm)
     - Angle (deg)
     - Timing
   * - 51
     - ``pad_e25_pnl_data0``
     - ``pnl_data[0]``
     - ``sg13g2_IOPadOut16mA``
     - 4083
     - 1472
     - 2.68
     - 41.5
     - Panel
   * - 52
     - ``pad_e24_pnl_data1``
     - ``pnl_data[1]``
     - ``sg13g2_IOPadOut16mA``
     - 4083
     - 1554
     - 2.61
     - 39.5
     - Panel
   * - 53
     - ``pad_e23_pnl_data2``
     - ``pnl_data[2]``
     - ``sg13g2_IOPadOut16mA``
     - 4083
     - 1636
     - 2.53
     - 37.5
     - Panel
   * - 54
     - ``pad_e22_pnl_data3``
     - ``pnl_data[3]``
     - ``sg13g2_IOPadOut16mA``
     - 4083
     - 1718
     - 2.46
     - 35.3
     - Panel
   * - 55
     - ``pad_e21_iovss``
     - IOVSS
     - ``sg13g2_IOPadIOVss``
     - 4083
     - 1800
     - 2.40
     - 33.0
     - pad ring supply
   * - 56
     - ``pad_e20_iovdd``
     - IOVDD
     - ``sg13g2_IOPadIOVdd``
     - 4083
     - 1882
     - 2.34
     - 30.6
     - pad ring supply
   * - 57
     - ``pad_e19_pnl_data4``
     - ``pnl_data[4]``
     - ``sg13g2_IOPadOut16mA``
     - 4083
     - 1964
     - 2.28
     - 28.0
     - Panel
   * - 58
     - ``pad_e18_pnl_data5``
     - ``pnl_data[5]``
     - ``sg13g2_IOPadOut16mA``
     - 4083
     - 2046
     - 2.22
     - 25.3
     - Panel
   * - 59
     - ``pad_e17_pnl_data6``
     - ``pnl_data[6]``
     - ``sg13g2_IOPadOut16mA``
     - 4083
     - 2128
     - 2.18
     - 22.5
     - Panel
   * - 60
     - ``pad_e16_pnl_data7``
     - ``pnl_data[7]``
     - ``sg13g2_IOPadOut16mA``
     - 4083
     - 2210
     - 2.13
     - 19.6
     - Panel
   * - 61
     - ``pad_e15_pnl_data8``
     - ``pnl_data[8]``
     - ``sg13g2_IOPadOut16mA``
     - 4083
     - 2292
     - 2.10
     - 16.6
     - Panel
   * - 62
     - ``pad_e14_pnl_data9``
     - ``pnl_data[9]``
     - ``sg13g2_IOPadOut16mA``
     - 4083
     - 2374
     - 2.07
     - 13.4
     - Panel
   * - 63
     - ``pad_e13_pnl_data10``
     - ``pnl_data[10]``
     - ``sg13g2_IOPadOut16mA``
     - 4083
     - 2456
     - 2.04
     - 10.2
     - Panel
   * - 64
     - ``pad_e12_pnl_data11``
     - ``pnl_data[11]``
     - ``sg13g2_IOPadOut16mA``
     - 4083
     - 2538
     - 2.03
     - 6.9
     - Panel
   * - 65
     - ``pad_e11_pnl_data12``
     - ``pnl_data[12]``
     - ``sg13g2_IOPadOut16mA``
     - 4083
     - 2620
     - 2.01
     - 3.6
     - Panel
   * - 66
     - ``pad_e10_pnl_data13``
     - ``pnl_data[13]``
     - ``sg13g2_IOPadOut16mA``
     - 4083
     - 2702
     - 2.01
     - 0.2
     - Panel
   * - 67
     - ``pad_e09_iovss``
     - IOVSS
     - ``sg13g2_IOPadIOVss``
     - 4083
     - 2784
     - 2.01
     - 3.1
     - pad ring supply
   * - 68
     - ``pad_e08_iovdd``
     - IOVDD
     - ``sg13g2_IOPadIOVdd``
     - 4083
     - 2866
     - 2.02
     - 6.5
     - pad ring supply
   * - 69
     - ``pad_e07_pnl_data14``
     - ``pnl_data[14]``
     - ``sg13g2_IOPadOut16mA``
     - 4083
     - 2948
     - 2.04
     - 9.8
     - Panel
   * - 70
     - ``pad_e06_pnl_data15``
     - ``pnl_data[15]``
     - ``sg13g2_IOPadOut16mA``
     - 4083
     - 3030
     - 2.06
     - 13.0
     - Panel
   * - 71
     - ``pad_e05_pnl_clk``
     - ``pnl_clk``
     - ``sg13g2_IOPadOut16mA``
     - 4083
     - 3112
     - 2.09
     - 16.1
     - Forwarded clock
   * - 72
     - ``pad_e04_pnl_data16``
     - ``pnl_data[16]``
     - ``sg13g2_IOPadOut16mA``
     - 4083
     - 3194
     - 2.13
     - 19.2
     - Panel
   * - 73
     - ``pad_e03_pnl_data17``
     - ``pnl_data[17]``
     - ``sg13g2_IOPadOut16mA``
     - 4083
     - 3276
     - 2.17
     - 22.1
     - Panel
   * - 74
     - ``pad_e02_pnl_data18``
     - ``pnl_data[18]``
     - ``sg13g2_IOPadOut16mA``
     - 4083
     - 3358
     - 2.22
     - 25.0
     - Panel
   * - 75
     - ``pad_e01_pnl_data19``
     - ``pnl_data[19]``
     - ``sg13g2_IOPadOut16mA``
     - 4083
     - 3440
     - 2.27
     - 27.7
     - Panel

North side, leads 76 to 100
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 22 13 19 7 7 7 7 12

   * - Lead
     - Instance
     - Signal
     - Cell
     - x (um)
     - y (um)
     - Wire (mm)
     - Angle (deg)
     - Timing
   * - 76
     - ``pad_n25_mon0``
     - ``mon[0]``
     - ``sg13g2_IOPadAnalog``
     - 3699
     - 4083
     - 2.16
     - 21.6
     - Analog
   * - 77
     - ``pad_n24_mon1``
     - ``mon[1]``
     - ``sg13g2_IOPadAnalog``
     - 3617
     - 4083
     - 2.12
     - 18.6
     - Analog
   * - 78
     - ``pad_n23_pnl_data20``
     - ``pnl_data[20]``
     - ``sg13g2_IOPadOut16mA``
     - 3442
     - 4083
     - 2.11
     - 18.0
     - Panel
   * - 79
     - ``pad_n22_pnl_data21``
     - ``pnl_data[21]``
     - ``sg13g2_IOPadOut16mA``
     - 3353
     - 4083
     - 2.08
     - 15.1
     - Panel
   * - 80
     - ``pad_n21_pnl_data22``
     - ``pnl_data[22]``
     - ``sg13g2_IOPadOut16mA``
     - 3264
     - 4083
     - 2.06
     - 12.1
     - Panel
   * - 81
     - ``pad_n20_pnl_data23``
     - ``pnl_data[23]``
     - ``sg13g2_IOPadOut16mA``
     - 3175
     - 4083
     - 2.04
     - 9.0
     - Panel
   * - 82
     - ``pad_n19_iovss``
     - IOVSS
     - ``sg13g2_IOPadIOVss``
     - 3086
     - 4083
     - 2.02
     - 5.9
     - pad ring supply
   * - 83
     - ``pad_n18_iovdd``
     - IOVDD
     - ``sg13g2_IOPadIOVdd``
     - 2997
     - 4083
     - 2.01
     - 2.8
     - pad ring supply
   * - 84
     - ``pad_n17_pnl_data24``
     - ``pnl_data[24]``
     - ``sg13g2_IOPadOut16mA``
     - 2908
     - 4083
     - 2.01
     - 0.4
     - Panel
   * - 85
     - ``pad_n16_pnl_data25``
     - ``pnl_data[25]``
     - ``sg13g2_IOPadOut16mA``
     - 2819
     - 4083
     - 2.01
     - 3.6
     - Panel
   * - 86
     - ``pad_n15_pnl_data26``
     - ``pnl_data[26]``
     - ``sg13g2_IOPadOut16mA``
     - 2730
     - 4083
     - 2.02
     - 6.7
     - Panel
   * - 87
     - ``pad_n14_pnl_data27``
     - ``pnl_data[27]``
     - ``sg13g2_IOPadOut16mA``
     - 2641
     - 4083
     - 2.04
     - 9.8
     - Panel
   * - 88
     - ``pad_n13_pnl_data28``
     - ``pnl_data[28]``
     - ``sg13g2_IOPadOut16mA``
     - 2552
     - 4083
     - 2.06
     - 12.8
     - Panel
   * - 89
     - ``pad_n12_pnl_data29``
     - ``pnl_data[29]``
     - ``sg13g2_IOPadOut16mA``
     - 2463
     - 4083
     - 2.09
     - 15.8
     - Panel
   * - 90
     - ``pad_n11_pnl_data30``
     - ``pnl_data[30]``
     - ``sg13g2_IOPadOut16mA``
     - 2374
     - 4083
     - 2.12
     - 18.7
     - Panel
   * - 91
     - ``pad_n10_pnl_data31``
     - ``pnl_data[31]``
     - ``sg13g2_IOPadOut16mA``
     - 2285
     - 4083
     - 2.16
     - 21.5
     - Panel
   * - 92
     - ``pad_n09_pnl_valid``
     - ``pnl_valid``
     - ``sg13g2_IOPadOut16mA``
     - 2196
     - 4083
     - 2.20
     - 24.2
     - Panel
   * - 93
     - ``pad_n08_pnl_row``
     - ``pnl_row``
     - ``sg13g2_IOPadOut16mA``
     - 2107
     - 4083
     - 2.25
     - 26.7
     - Panel
   * - 94
     - ``pad_n07_iovss``
     - IOVSS
     - ``sg13g2_IOPadIOVss``
     - 2018
     - 4083
     - 2.30
     - 29.2
     - pad ring supply
   * - 95
     - ``pad_n06_iovdd``
     - IOVDD
     - ``sg13g2_IOPadIOVdd``
     - 1929
     - 4083
     - 2.36
     - 31.6
     - pad ring supply
   * - 96
     - ``pad_n05_pnl_plane``
     - ``pnl_plane``
     - ``sg13g2_IOPadOut16mA``
     - 1840
     - 4083
     - 2.42
     - 33.8
     - Panel
   * - 97
     - ``pad_n04_pnl_show``
     - ``pnl_show``
     - ``sg13g2_IOPadOut16mA``
     - 1751
     - 4083
     - 2.48
     - 35.9
     - Panel
   * - 98
     - ``pad_n03_led_en0``
     - ``led_en[0]``
     - ``sg13g2_IOPadOut16mA``
     - 1662
     - 4083
     - 2.55
     - 37.9
     - Level
   * - 99
     - ``pad_n02_led_en1``
     - ``led_en[1]``
     - ``sg13g2_IOPadOut16mA``
     - 1573
     - 4083
     - 2.62
     - 39.9
     - Level
   * - 100
     - ``pad_n01_led_en2``
     - ``led_en[2]``
     - ``sg13g2_IOPadOut16mA``
     - 1484
     - 4083
     - 2.69
     - 41.7
     - Level

.. end generated pads
