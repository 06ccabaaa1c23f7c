=====================
JOPLIN-FSC pad list
=====================

JOPLIN-FSC sits in a 100-pin LQFP with 25 leads on each side, of which 95
carry pads. Every digital input uses ``sg13g2_IOPadIn`` and every output
``sg13g2_IOPadOut16mA``, the two monitor pins use ``sg13g2_IOPadAnalog`` with
the core side unconnected, and 16 pads carry the supplies: four each of core
VDD and VSS and of pad ring IOVDD and IOVSS. The core supply pads stand on the
west and south sides only, because the 50 leads of the north and east sides
are taken by the 40 panel and LED pads, the eight pad ring supplies spread
through that group, and the two monitor pads.

.. list-table::
   :header-rows: 1
   :widths: 16 10 74

   * - Side
     - Pads
     - Contents
   * - West
     - 24
     - Video input (20) and four core supply pads
   * - North
     - 25
     - Panel data 31 to 20, strobes, LED enables, two IOVDD and IOVSS
       pairs, and ``mon[1:0]`` above the keep-out
   * - East
     - 25
     - Panel data 19 to 0, ``pnl_clk`` in the middle of the data, two IOVDD
       and IOVSS pairs
   * - South
     - 21
     - SPI, interrupt, clock, reset, test pins and four core supply pads

Board timing
============

Each I/O budget of the chip's constraints rests on the board timing below.
Times are at the package pins. Outputs drive a 10 pF load. The budgets hold
in the ``func`` and ``bist`` modes, and the scan timing in ``shift``.

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - Group
     - Pins
     - Board timing
   * - Core clock
     - ``clk``
     - 87.5 MHz (11.428 ns), duty cycle 50 +/- 1%, edge of at most 0.5 ns.
       25 MHz (40 ns) in scan shift.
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
       ``vid_pclk``.
   * - Forwarded clock
     - ``pnl_clk``
     - ``clk`` divided by two (22.856 ns). Each edge falls in the middle of
       a transfer.
   * - Panel
     - ``pnl_data[31:0]``, ``pnl_valid``, ``pnl_row``, ``pnl_plane``,
       ``pnl_show``
     - The panel samples on both edges of ``pnl_clk`` with 4.5 ns of setup
       and 1.0 ns of hold. The flex may add at most 0.1 ns of data-to-clock
       skew.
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
     - Launched on the rising edge of ``spi_sclk``. The host and board may
       take 45 ns of the period before the next rising edge.
   * - Static
     - ``test_mode``
     - Low in functional use, high throughout scan shift.
   * - Scan input
     - ``scan_en``, ``scan_in[3:0]``
     - Low in functional use. In shift the tester changes them 2 ns to 16 ns
       after the rising edge of ``clk``.
   * - Scan output
     - ``scan_out[3:0]``
     - In shift the tester strobes them no earlier than 16 ns before the
       next rising edge of ``clk``.
   * - Analog
     - ``mon[1:0]``
     - Reserved for the process monitor, not connected in the core.

In shift the tester drives every other input with the scan input timing,
holds ``rst_n`` high, and strobes every other output with the scan output
timing, except ``pnl_clk``. Its divider is clocked on the falling edge of
``clk``, so the tester strobes it no earlier than 8 ns before the next
rising edge.

Panel budget
------------

Data and ``pnl_clk`` leave through equal pads, so the 4.2 ns pad delay
cancels apart from its variation. The setup budget at the slow corner is
split as follows. The internal share is derived in the specification,
section "Panel clock".

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ns
   * - Half transfer, data change to ``pnl_clk`` edge
     - 5.714
   * - Panel setup
     - -4.500
   * - Setup uncertainty
     - -0.350
   * - 5% OCV on the two 4.2 ns pad paths
     - -0.420
   * - Left for data-to-clock skew inside the chip and on the flex
     - 0.444
   * - Design target for the skew at the pads
     - -0.300
   * - Flex share
     - -0.100
   * - Margin
     - 0.044

Hold slack at the panel is 5.714 - 1.0 - 0.05 - 0.42 - 0.3, about 3.9 ns,
so hold places no limit on the flex.

The ``clk`` duty cycle enters the same budget, because ``pnl_clk`` is
divided on the falling edge. Each 1% of duty error moves ``pnl_clk`` by
0.11 ns against the data, which is why the core clock needs 50 +/- 1% and a
sharp edge.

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

Pad order
=========

Instances are named after their side, their position from the side's first
corner and their signal, as in the chip's top-level RTL.

West side, south to north
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 22 16 22 8 12 14

   * - No.
     - Instance
     - Signal
     - Cell
     - Dir
     - Clock
     - Timing
   * - 1
     - ``pad_w01_vdd``
     - VDD
     - ``sg13g2_IOPadVdd``
     - supply
     - --
     - core supply
   * - 2
     - ``pad_w02_vss``
     - VSS
     - ``sg13g2_IOPadVss``
     - supply
     - --
     - core supply
   * - 3
     - ``pad_w03_vid_rgb0``
     - ``vid_rgb[0]``
     - ``sg13g2_IOPadIn``
     - in
     - ``vid_pclk``
     - Video
   * - 4
     - ``pad_w04_vid_rgb1``
     - ``vid_rgb[1]``
     - ``sg13g2_IOPadIn``
     - in
     - ``vid_pclk``
     - Video
   * - 5
     - ``pad_w05_vid_rgb2``
     - ``vid_rgb[2]``
     - ``sg13g2_IOPadIn``
     - in
     - ``vid_pclk``
     - Video
   * - 6
     - ``pad_w06_vid_rgb3``
     - ``vid_rgb[3]``
     - ``sg13g2_IOPadIn``
     - in
     - ``vid_pclk``
     - Video
   * - 7
     - ``pad_w07_vid_rgb4``
     - ``vid_rgb[4]``
     - ``sg13g2_IOPadIn``
     - in
     - ``vid_pclk``
     - Video
   * - 8
     - ``pad_w08_vid_rgb5``
     - ``vid_rgb[5]``
     - ``sg13g2_IOPadIn``
     - in
     - ``vid_pclk``
     - Video
   * - 9
     - ``pad_w09_vid_rgb6``
     - ``vid_rgb[6]``
     - ``sg13g2_IOPadIn``
     - in
     - ``vid_pclk``
     - Video
   * - 10
     - ``pad_w10_vid_rgb7``
     - ``vid_rgb[7]``
     - ``sg13g2_IOPadIn``
     - in
     - ``vid_pclk``
     - Video
   * - 11
     - ``pad_w11_vid_hs``
     - ``vid_hs``
     - ``sg13g2_IOPadIn``
     - in
     - ``vid_pclk``
     - Video
   * - 12
     - ``pad_w12_vid_pclk``
     - ``vid_pclk``
     - ``sg13g2_IOPadIn``
     - in
     - --
     - Pixel clock
   * - 13
     - ``pad_w13_vid_vs``
     - ``vid_vs``
     - ``sg13g2_IOPadIn``
     - in
     - ``vid_pclk``
     - Video
   * - 14
     - ``pad_w14_vid_de``
     - ``vid_de``
     - ``sg13g2_IOPadIn``
     - in
     - ``vid_pclk``
     - Video
   * - 15
     - ``pad_w15_vid_rgb8``
     - ``vid_rgb[8]``
     - ``sg13g2_IOPadIn``
     - in
     - ``vid_pclk``
     - Video
   * - 16
     - ``pad_w16_vid_rgb9``
     - ``vid_rgb[9]``
     - ``sg13g2_IOPadIn``
     - in
     - ``vid_pclk``
     - Video
   * - 17
     - ``pad_w17_vid_rgb10``
     - ``vid_rgb[10]``
     - ``sg13g2_IOPadIn``
     - in
     - ``vid_pclk``
     - Video
   * - 18
     - ``pad_w18_vid_rgb11``
     - ``vid_rgb[11]``
     - ``sg13g2_IOPadIn``
     - in
     - ``vid_pclk``
     - Video
   * - 19
     - ``pad_w19_vid_rgb12``
     - ``vid_rgb[12]``
     - ``sg13g2_IOPadIn``
     - in
     - ``vid_pclk``
     - Video
   * - 20
     - ``pad_w20_vid_rgb13``
     - ``vid_rgb[13]``
     - ``sg13g2_IOPadIn``
     - in
     - ``vid_pclk``
     - Video
   * - 21
     - ``pad_w21_vid_rgb14``
     - ``vid_rgb[14]``
     - ``sg13g2_IOPadIn``
     - in
     - ``vid_pclk``
     - Video
   * - 22
     - ``pad_w22_vid_rgb15``
     - ``vid_rgb[15]``
     - ``sg13g2_IOPadIn``
     - in
     - ``vid_pclk``
     - Video
   * - 23
     - ``pad_w23_vss``
     - VSS
     - ``sg13g2_IOPadVss``
     - supply
     - --
     - core supply
   * - 24
     - ``pad_w24_vdd``
     - VDD
     - ``sg13g2_IOPadVdd``
     - supply
     - --
     - core supply

North side, west to east
------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 22 16 22 8 12 14

   * - No.
     - Instance
     - Signal
     - Cell
     - Dir
     - Clock
     - Timing
   * - 1
     - ``pad_n01_led_en2``
     - ``led_en[2]``
     - ``sg13g2_IOPadOut16mA``
     - out
     - ``clk``
     - Level
   * - 2
     - ``pad_n02_led_en1``
     - ``led_en[1]``
     - ``sg13g2_IOPadOut16mA``
     - out
     - ``clk``
     - Level
   * - 3
     - ``pad_n03_led_en0``
     - ``led_en[0]``
     - ``sg13g2_IOPadOut16mA``
     - out
     - ``clk``
     - Level
   * - 4
     - ``pad_n04_pnl_show``
     - ``pnl_show``
     - ``sg13g2_IOPadOut16mA``
     - out
     - ``pnl_clk``
     - Panel
   * - 5
     - ``pad_n05_pnl_plane``
     - ``pnl_plane``
     - ``sg13g2_IOPadOut16mA``
     - out
     - ``pnl_clk``
     - Panel
   * - 6
     - ``pad_n06_iovdd``
     - IOVDD
     - ``sg13g2_IOPadIOVdd``
     - supply
     - --
     - pad ring supply
   * - 7
     - ``pad_n07_iovss``
     - IOVSS
     - ``sg13g2_IOPadIOVss``
     - supply
     - --
     - pad ring supply
   * - 8
     - ``pad_n08_pnl_row``
     - ``pnl_row``
     - ``sg13g2_IOPadOut16mA``
     - out
     - ``pnl_clk``
     - Panel
   * - 9
     - ``pad_n09_pnl_valid``
     - ``pnl_valid``
     - ``sg13g2_IOPadOut16mA``
     - out
     - ``pnl_clk``
     - Panel
   * - 10
     - ``pad_n10_pnl_data31``
     - ``pnl_data[31]``
     - ``sg13g2_IOPadOut16mA``
     - out
     - ``pnl_clk``
     - Panel
   * - 11
     - ``pad_n11_pnl_data30``
     - ``pnl_data[30]``
     - ``sg13g2_IOPadOut16mA``
     - out
     - ``pnl_clk``
     - Panel
   * - 12
     - ``pad_n12_pnl_data29``
     - ``pnl_data[29]``
     - ``sg13g2_IOPadOut16mA``
     - out
     - ``pnl_clk``
     - Panel
   * - 13
     - ``pad_n13_pnl_data28``
     - ``pnl_data[28]``
     - ``sg13g2_IOPadOut16mA``
     - out
     - ``pnl_clk``
     - Panel
   * - 14
     - ``pad_n14_pnl_data27``
     - ``pnl_data[27]``
     - ``sg13g2_IOPadOut16mA``
     - out
     - ``pnl_clk``
     - Panel
   * - 15
     - ``pad_n15_pnl_data26``
     - ``pnl_data[26]``
     - ``sg13g2_IOPadOut16mA``
     - out
     - ``pnl_clk``
     - Panel
   * - 16
     - ``pad_n16_pnl_data25``
     - ``pnl_data[25]``
     - ``sg13g2_IOPadOut16mA``
     - out
     - ``pnl_clk``
     - Panel
   * - 17
     - ``pad_n17_pnl_data24``
     - ``pnl_data[24]``
     - ``sg13g2_IOPadOut16mA``
     - out
     - ``pnl_clk``
     - Panel
   * - 18
     - ``pad_n18_iovdd``
     - IOVDD
     - ``sg13g2_IOPadIOVdd``
     - supply
     - --
     - pad ring supply
   * - 19
     - ``pad_n19_iovss``
     - IOVSS
     - ``sg13g2_IOPadIOVss``
     - supply
     - --
     - pad ring supply
   * - 20
     - ``pad_n20_pnl_data23``
     - ``pnl_data[23]``
     - ``sg13g2_IOPadOut16mA``
     - out
     - ``pnl_clk``
     - Panel
   * - 21
     - ``pad_n21_pnl_data22``
     - ``pnl_data[22]``
     - ``sg13g2_IOPadOut16mA``
     - out
     - ``pnl_clk``
     - Panel
   * - 22
     - ``pad_n22_pnl_data21``
     - ``pnl_data[21]``
     - ``sg13g2_IOPadOut16mA``
     - out
     - ``pnl_clk``
     - Panel
   * - 23
     - ``pad_n23_pnl_data20``
     - ``pnl_data[20]``
     - ``sg13g2_IOPadOut16mA``
     - out
     - ``pnl_clk``
     - Panel
   * - 24
     - ``pad_n24_mon1``
     - ``mon[1]``
     - ``sg13g2_IOPadAnalog``
     - analog
     - --
     - unconnected
   * - 25
     - ``pad_n25_mon0``
     - ``mon[0]``
     - ``sg13g2_IOPadAnalog``
     - analog
     - --
     - unconnected

East side, north to south
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 22 16 22 8 12 14

   * - No.
     - Instance
     - Signal
     - Cell
     - Dir
     - Clock
     - Timing
   * - 1
     - ``pad_e01_pnl_data19``
     - ``pnl_data[19]``
     - ``sg13g2_IOPadOut16mA``
     - out
     - ``pnl_clk``
     - Panel
   * - 2
     - ``pad_e02_pnl_data18``
     - ``pnl_data[18]``
     - ``sg13g2_IOPadOut16mA``
     - out
     - ``pnl_clk``
     - Panel
   * - 3
     - ``pad_e03_pnl_data17``
     - ``pnl_data[17]``
     - ``sg13g2_IOPadOut16mA``
     - out
     - ``pnl_clk``
     - Panel
   * - 4
     - ``pad_e04_pnl_data16``
     - ``pnl_data[16]``
     - ``sg13g2_IOPadOut16mA``
     - out
     - ``pnl_clk``
     - Panel
   * - 5
     - ``pad_e05_pnl_clk``
     - ``pnl_clk``
     - ``sg13g2_IOPadOut16mA``
     - out
     - ``clk`` / 2
     - Forwarded clock
   * - 6
     - ``pad_e06_pnl_data15``
     - ``pnl_data[15]``
     - ``sg13g2_IOPadOut16mA``
     - out
     - ``pnl_clk``
     - Panel
   * - 7
     - ``pad_e07_pnl_data14``
     - ``pnl_data[14]``
     - ``sg13g2_IOPadOut16mA``
     - out
     - ``pnl_clk``
     - Panel
   * - 8
     - ``pad_e08_iovdd``
     - IOVDD
     - ``sg13g2_IOPadIOVdd``
     - supply
     - --
     - pad ring supply
   * - 9
     - ``pad_e09_iovss``
     - IOVSS
     - ``sg13g2_IOPadIOVss``
     - supply
     - --
     - pad ring supply
   * - 10
     - ``pad_e10_pnl_data13``
     - ``pnl_data[13]``
     - ``sg13g2_IOPadOut16mA``
     - out
     - ``pnl_clk``
     - Panel
   * - 11
     - ``pad_e11_pnl_data12``
     - ``pnl_data[12]``
     - ``sg13g2_IOPadOut16mA``
     - out
     - ``pnl_clk``
     - Panel
   * - 12
     - ``pad_e12_pnl_data11``
     - ``pnl_data[11]``
     - ``sg13g2_IOPadOut16mA``
     - out
     - ``pnl_clk``
     - Panel
   * - 13
     - ``pad_e13_pnl_data10``
     - ``pnl_data[10]``
     - ``sg13g2_IOPadOut16mA``
     - out
     - ``pnl_clk``
     - Panel
   * - 14
     - ``pad_e14_pnl_data9``
     - ``pnl_data[9]``
     - ``sg13g2_IOPadOut16mA``
     - out
     - ``pnl_clk``
     - Panel
   * - 15
     - ``pad_e15_pnl_data8``
     - ``pnl_data[8]``
     - ``sg13g2_IOPadOut16mA``
     - out
     - ``pnl_clk``
     - Panel
   * - 16
     - ``pad_e16_pnl_data7``
     - ``pnl_data[7]``
     - ``sg13g2_IOPadOut16mA``
     - out
     - ``pnl_clk``
     - Panel
   * - 17
     - ``pad_e17_pnl_data6``
     - ``pnl_data[6]``
     - ``sg13g2_IOPadOut16mA``
     - out
     - ``pnl_clk``
     - Panel
   * - 18
     - ``pad_e18_pnl_data5``
     - ``pnl_data[5]``
     - ``sg13g2_IOPadOut16mA``
     - out
     - ``pnl_clk``
     - Panel
   * - 19
     - ``pad_e19_pnl_data4``
     - ``pnl_data[4]``
     - ``sg13g2_IOPadOut16mA``
     - out
     - ``pnl_clk``
     - Panel
   * - 20
     - ``pad_e20_iovdd``
     - IOVDD
     - ``sg13g2_IOPadIOVdd``
     - supply
     - --
     - pad ring supply
   * - 21
     - ``pad_e21_iovss``
     - IOVSS
     - ``sg13g2_IOPadIOVss``
     - supply
     - --
     - pad ring supply
   * - 22
     - ``pad_e22_pnl_data3``
     - ``pnl_data[3]``
     - ``sg13g2_IOPadOut16mA``
     - out
     - ``pnl_clk``
     - Panel
   * - 23
     - ``pad_e23_pnl_data2``
     - ``pnl_data[2]``
     - ``sg13g2_IOPadOut16mA``
     - out
     - ``pnl_clk``
     - Panel
   * - 24
     - ``pad_e24_pnl_data1``
     - ``pnl_data[1]``
     - ``sg13g2_IOPadOut16mA``
     - out
     - ``pnl_clk``
     - Panel
   * - 25
     - ``pad_e25_pnl_data0``
     - ``pnl_data[0]``
     - ``sg13g2_IOPadOut16mA``
     - out
     - ``pnl_clk``
     - Panel

South side, east to west
------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 22 16 22 8 12 14

   * - No.
     - Instance
     - Signal
     - Cell
     - Dir
     - Clock
     - Timing
   * - 1
     - ``pad_s01_spi_sclk``
     - ``spi_sclk``
     - ``sg13g2_IOPadIn``
     - in
     - --
     - SPI clock
   * - 2
     - ``pad_s02_spi_cs_n``
     - ``spi_cs_n``
     - ``sg13g2_IOPadIn``
     - in
     - ``spi_sclk``
     - SPI input
   * - 3
     - ``pad_s03_spi_mosi``
     - ``spi_mosi``
     - ``sg13g2_IOPadIn``
     - in
     - ``spi_sclk``
     - SPI input
   * - 4
     - ``pad_s04_spi_miso``
     - ``spi_miso``
     - ``sg13g2_IOPadOut16mA``
     - out
     - ``spi_sclk``
     - SPI output
   * - 5
     - ``pad_s05_irq``
     - ``irq``
     - ``sg13g2_IOPadOut16mA``
     - out
     - ``clk``
     - Level
   * - 6
     - ``pad_s06_vdd``
     - VDD
     - ``sg13g2_IOPadVdd``
     - supply
     - --
     - core supply
   * - 7
     - ``pad_s07_vss``
     - VSS
     - ``sg13g2_IOPadVss``
     - supply
     - --
     - core supply
   * - 8
     - ``pad_s08_clk``
     - ``clk``
     - ``sg13g2_IOPadIn``
     - in
     - --
     - Core clock
   * - 9
     - ``pad_s09_rst_n``
     - ``rst_n``
     - ``sg13g2_IOPadIn``
     - in
     - async
     - Reset
   * - 10
     - ``pad_s10_vss``
     - VSS
     - ``sg13g2_IOPadVss``
     - supply
     - --
     - core supply
   * - 11
     - ``pad_s11_vdd``
     - VDD
     - ``sg13g2_IOPadVdd``
     - supply
     - --
     - core supply
   * - 12
     - ``pad_s12_test_mode``
     - ``test_mode``
     - ``sg13g2_IOPadIn``
     - in
     - static
     - Static
   * - 13
     - ``pad_s13_scan_en``
     - ``scan_en``
     - ``sg13g2_IOPadIn``
     - in
     - ``clk``
     - Scan input
   * - 14
     - ``pad_s14_scan_in0``
     - ``scan_in[0]``
     - ``sg13g2_IOPadIn``
     - in
     - ``clk``
     - Scan input
   * - 15
     - ``pad_s15_scan_in1``
     - ``scan_in[1]``
     - ``sg13g2_IOPadIn``
     - in
     - ``clk``
     - Scan input
   * - 16
     - ``pad_s16_scan_in2``
     - ``scan_in[2]``
     - ``sg13g2_IOPadIn``
     - in
     - ``clk``
     - Scan input
   * - 17
     - ``pad_s17_scan_in3``
     - ``scan_in[3]``
     - ``sg13g2_IOPadIn``
     - in
     - ``clk``
     - Scan input
   * - 18
     - ``pad_s18_scan_out0``
     - ``scan_out[0]``
     - ``sg13g2_IOPadOut16mA``
     - out
     - ``clk``
     - Scan output
   * - 19
     - ``pad_s19_scan_out1``
     - ``scan_out[1]``
     - ``sg13g2_IOPadOut16mA``
     - out
     - ``clk``
     - Scan output
   * - 20
     - ``pad_s20_scan_out2``
     - ``scan_out[2]``
     - ``sg13g2_IOPadOut16mA``
     - out
     - ``clk``
     - Scan output
   * - 21
     - ``pad_s21_scan_out3``
     - ``scan_out[3]``
     - ``sg13g2_IOPadOut16mA``
     - out
     - ``clk``
     - Scan output

