==========
Runs
==========

Each row is one run that decided something, at the commit given: runs of
the flow from a clean build folder, trials on copies of a stage's database,
and sign-off runs. Slack is at the slow corner (1.08 V, 125 C) with 5% OCV
derates and 0.35 ns setup uncertainty unless marked; from f1 on it is
sign-off's worst over every mode. Before the clock tree the clocks are ideal, so the
forwarded panel clock lacks its pad delay and the ``pnl_*`` output figures
mean nothing yet. Those are listed apart. Hold, overflow and DRC are not
measured before routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - p1
     - cde151d
     - motion_est
     - placement
     - 0.000 (worst +1.76)
     - 0.000
     - --
     - --
     - --
     - 389,840
     - `Trial placement of both levels <p1_trial_placement.rst>`_
   * - p1
     - cde151d
     - joplin_fsc
     - placement
     - -4.268 (``pnl_*`` ideal clock), +1.266 internal
     - -150.5 (``pnl_*`` only)
     - --
     - --
     - --
     - 639,552
     - `Trial placement of both levels <p1_trial_placement.rst>`_
   * - p2
     - 7e34e8c
     - motion_est
     - placement
     - 0.000
     - 0.000
     - --
     - --
     - --
     - 425,235
     - `Tie cells split per load <p2_tie_fanout.rst>`_
   * - p2
     - 7e34e8c
     - joplin_fsc
     - placement
     - -4.252 (``pnl_*`` ideal clock), +1.263 internal
     - -150.4 (``pnl_*`` only)
     - --
     - --
     - --
     - 691,473
     - `Tie cells split per load <p2_tie_fanout.rst>`_
   * - c1
     - 20ca865
     - joplin_fsc
     - clock tree
     - -1.513 (``pnl_*``), +0.367 ``clk``
     - -48.80
     - +0.030
     - --
     - --
     - --
     - `First clock tree trial <c1_clock_tree.rst>`_
   * - r1
     - a264b49
     - both
     - detailed route (chip stopped in the antenna round)
     - +0.083 ``clk`` at global route (chip); partition +1.307
     - 0.000
     - -0.006 (chip, global route)
     - 0
     - 0 (partition)
     - 457,162 (partition)
     - `First routing of both levels <r1_trial_route.rst>`_
   * - s0
     - 28a4233
     - both
     - routed, sign-off read without decks
     - -2.315 (``pnl_clk`` in shift), -0.129 ``clk``
     - --
     - -0.415 (shift, slow)
     - 0
     - not run
     - 746,560 (chip)
     - `First sign-off reading <s0_first_signoff.rst>`_
   * - c2
     - ff96943
     - both
     - clock tree (development copies)
     - +0.564 ``clk``, +0.021 ``pnl_*``
     - 0.000
     - +0.010 fast
     - --
     - --
     - --
     - `Macro clock pins and the panel branch <c2_clock_rebuild.rst>`_
   * - sc1
     - ec23514
     - both
     - placement with chains (development copies)
     - --
     - --
     - --
     - --
     - --
     - --
     - `Scan chains at both levels <sc1_scan_chains.rst>`_
   * - g1
     - 2a26c98
     - both
     - stream-out of test layouts
     - --
     - --
     - --
     - --
     - density clean (chip)
     - --
     - `Stream-out, fill and seal ring <g1_stream_out.rst>`_
   * - g2
     - d6026ec
     - both
     - stream-out of f15's final DEFs with the changed GDS scripts, at two thread counts each
     - --
     - --
     - --
     - --
     - --
     - --
     - `The same GDS bytes at any thread count <g2_reproducible_gds.rst>`_
   * - f1
     - f178e23
     - motion_est
     - GDS, full sign-off
     - +0.879 (slow)
     - 0.000
     - +0.039 (fast)
     - 0
     - 0
     - 459,226
     - `Both levels to GDS <f1_full_pass.rst>`_
   * - f1
     - f178e23
     - joplin_fsc
     - GDS, full sign-off
     - +0.299 (slow)
     - 0.000
     - -0.822 (shift inputs, slow); -0.075 (func)
     - 0
     - no count marker in the front, back and well decks; LVS clean; density unfinished
     - 749,037
     - `Both levels to GDS <f1_full_pass.rst>`_
   * - m1
     - a15e6ec
     - motion_est
     - RTL, mutation check
     - --
     - --
     - --
     - --
     - --
     - --
     - `Mutants at the partition level <m1_partition_mutants.rst>`_
   * - e1
     - d7e10be
     - joplin_fsc
     - global route (trial from f1's placement)
     - +0.266 (slow)
     - 0.000
     - -0.286 (left to the ECO)
     - 0
     - --
     - 772,000
     - `Chip electrical limits and clock slew <e1_chip_electrical.rst>`_
   * - f2
     - 852b11b, 13d0ba3
     - motion_est
     - GDS, full sign-off (SIGNOFF PASS)
     - +0.871 (slow)
     - 0.000
     - +0.032
     - 0
     - 0
     - 459,417
     - `Second full pass <f2_second_pass.rst>`_
   * - f2
     - 13d0ba3
     - joplin_fsc
     - GDS, full sign-off
     - +0.443 (typical), +0.456 (slow)
     - 0.000
     - -0.006 (one endpoint)
     - 0
     - 0 (density included); LVS clean
     - 775,025
     - `Second full pass <f2_second_pass.rst>`_
   * - f3
     - 6576990
     - motion_est
     - GDS, full sign-off (SIGNOFF PASS)
     - +0.871 (slow)
     - 0.000
     - +0.061
     - 0
     - 0
     - 459,466
     - `Third full pass <f3_third_pass.rst>`_
   * - f3
     - dbfefe0
     - joplin_fsc
     - GDS, full sign-off (port skew 3.5 ps over)
     - +0.262 (slow)
     - 0.000
     - +0.069
     - 0
     - 0 (density included); LVS clean
     - 776,449
     - `Third full pass <f3_third_pass.rst>`_
   * - f4
     - 20df86e
     - joplin_fsc
     - GDS, sign-off run with DRC and LVS still open
     - +0.265 (slow)
     - 0.000
     - +0.069
     - 0
     - not yet reported
     - --
     - `Clock trim at the irq register <f4_port_skew.rst>`_
   * - f5
     - 698a73a
     - motion_est
     - GDS from a clean build, full sign-off (SIGNOFF PASS)
     - +0.860 (slow)
     - 0.000
     - +0.073
     - 0
     - 0
     - 459,450
     - `Clean build, SIGNOFF PASS at both levels <f5_clean_build.rst>`_
   * - f5
     - 698a73a
     - joplin_fsc
     - GDS from a clean build, full sign-off (SIGNOFF PASS)
     - +0.308 (slow)
     - 0.000
     - +0.067
     - 0
     - 0 (density included); LVS clean
     - 775,387
     - `Clean build, SIGNOFF PASS at both levels <f5_clean_build.rst>`_
   * - c3
     - (trials on f5)
     - joplin_fsc
     - clock tree, trials on f5's placement
     - --
     - --
     - --
     - --
     - --
     - --
     - `Clock tree trials, channel trees <c3_channel_trees.rst>`_
   * - f6
     - 855fe94
     - motion_est
     - GDS, full sign-off (SIGNOFF PASS), clock-gated RTL
     - +1.589 (slow)
     - 0.000
     - +0.055
     - 0
     - 0
     - 456,019
     - `Clock gates, new pad ring, channel trees <f6_closure.rst>`_
   * - f6
     - 360f90e
     - joplin_fsc
     - GDS, full sign-off (fails on two single pins: capacitance, clock slew)
     - +0.167 (slow)
     - 0.000
     - +0.071
     - 0
     - 0 (density included); LVS clean
     - 756,937
     - `Clock gates, new pad ring, channel trees <f6_closure.rst>`_

   * - t2
     - ca155af
     - joplin_fsc
     - ECO trial on f6's route (branch balancing, sink buffer), GDS, partial sign-off
     - +0.167 (slow)
     - 0.000
     - -0.048 (shift, fast)
     - --
     - --
     - 772,856
     - `Chip ECO trials <e2_chip_eco.rst>`_
   * - t3
     - 9fec247
     - joplin_fsc
     - ECO trial, stopped in its shift-mode round
     - --
     - --
     - --
     - --
     - --
     - --
     - `Chip ECO trials <e2_chip_eco.rst>`_
   * - t4
     - 20a7837
     - joplin_fsc
     - ECO trial, GDS, partial sign-off (slew at two macro pins)
     - +0.167 (slow)
     - 0.000
     - +0.057
     - --
     - --
     - 775,014
     - `Chip ECO trials <e2_chip_eco.rst>`_
   * - t5
     - 60e42a9
     - joplin_fsc
     - ECO trial, GDS, partial sign-off (slack, electrical, clocks pass)
     - +0.167 (slow)
     - 0.000
     - +0.066
     - --
     - --
     - --
     - `Chip ECO trials <e2_chip_eco.rst>`_
   * - f7
     - 60e42a9
     - motion_est
     - clean ``make signoff``, SIGNOFF PASS; its release runs were lost with the machine
     - +1.589 (slow)
     - 0.000
     - +0.055
     - 0
     - 0
     - 456,019
     - `Release run <f7_release.rst>`_
   * - f7
     - 60e42a9
     - joplin_fsc
     - clean ``make signoff``, SIGNOFF PASS; its release runs were lost with the machine
     - +0.167 (slow)
     - 0.000
     - +0.066
     - 0
     - 0 (density included); LVS clean
     - 773,368
     - `Release run <f7_release.rst>`_

   * - f8
     - 28945e2
     - motion_est
     - clean ``make signoff`` on a replaced machine, SIGNOFF PASS
     - +1.591 (slow)
     - 0.000
     - +0.054
     - 0
     - 0
     - 456,035
     - `The f7 flow on a replaced machine <f8_new_machine.rst>`_
   * - f8
     - 28945e2
     - joplin_fsc
     - clean ``make signoff``, SIGNOFF FAIL (electrical: SRAM input slew 0.7192 ns)
     - +0.071 (slow)
     - 0.000
     - +0.075
     - 0
     - 0
     - 774,756
     - `The f7 flow on a replaced machine <f8_new_machine.rst>`_
   * - f10
     - 75466a8
     - motion_est
     - clean ``make signoff``, SIGNOFF PASS
     - +1.579 (slow)
     - 0.000
     - +0.054
     - 0
     - 0
     - 456,078
     - `Panel port ECO, SIGNOFF PASS at both levels <f11_signoff.rst>`_
   * - f10
     - 75466a8
     - joplin_fsc
     - clean ``make signoff``, SIGNOFF FAIL (mutants 25 of 30); panel skew -0.837 ns slow
     - +0.158 (slow)
     - 0.000
     - +0.072
     - 0
     - 0
     - 765,920
     - `Panel port ECO, SIGNOFF PASS at both levels <f11_signoff.rst>`_
   * - f11
     - 51162ab
     - motion_est
     - clean ``make signoff``, SIGNOFF PASS
     - +1.579 (slow)
     - 0.000
     - +0.054
     - 0
     - 0
     - 456,078
     - `Panel port ECO, SIGNOFF PASS at both levels <f11_signoff.rst>`_
   * - f11
     - 51162ab
     - joplin_fsc
     - clean ``make signoff``, SIGNOFF PASS; panel skew -0.731 ns slow
     - +0.172 (slow)
     - 0.000
     - +0.072
     - 0
     - 0 (density included); LVS clean
     - 766,216
     - `Panel port ECO, SIGNOFF PASS at both levels <f11_signoff.rst>`_

   * - f12
     - 4fcf8b1
     - motion_est
     - clean ``make signoff``, SIGNOFF PASS; release run SIGNOFF PASS
     - +1.589 (slow)
     - 0.000
     - +0.055
     - 0
     - 0
     - 456,019
     - `Video input fix, panel setup short <f12_signoff.rst>`_
   * - f12
     - 4fcf8b1
     - joplin_fsc
     - clean ``make signoff``, SIGNOFF FAIL (slack: panel output setup -0.213 ns at slow)
     - -0.213 (slow, ``pnl_data``)
     - -3.577 (``pnl_data``)
     - +0.083
     - 0
     - 0 (density included); LVS clean
     - 760,705
     - `Video input fix, panel setup short <f12_signoff.rst>`_
   * - f13
     - 9b9d9ad
     - motion_est
     - clean ``make signoff``, SIGNOFF PASS; release run SIGNOFF PASS
     - +1.589 (slow)
     - 0.000
     - +0.055
     - 0
     - 0
     - 456,019
     - `Clean make signoff and release runs <f13_release.rst>`_
   * - f13
     - 9b9d9ad
     - joplin_fsc
     - clean ``make signoff``, SIGNOFF PASS; release run SIGNOFF PASS
     - +0.061 (slow, ``pnl_data``)
     - 0.000
     - +0.083
     - 0
     - 0 (density included); LVS clean
     - 760,776
     - `Clean make signoff and release runs <f13_release.rst>`_
   * - m2
     - 9b9d9ad
     - joplin_fsc
     - RTL, survivors of run f12's mutation check
     - --
     - --
     - --
     - --
     - --
     - --
     - `Survivors of the chip's mutation check <m2_chip_survivors.rst>`_
   * - x1
     - 64d0614
     - joplin_fsc
     - clean rebuild on another machine, sign-off
     - -0.142 (panel outputs)
     - -0.437
     - +0.082
     - --
     - --
     - 772,896
     - `Release 1.0 rebuilt on another machine <x1_rebuild_other_machine.rst>`_
   * - a1
     - 952f9d3
     - joplin_fsc
     - routing, from f13's databases up to hold repair; trial on f11's routed chip
     - -0.025 (global route, panel outputs apart)
     - -0.025
     - --
     - 0
     - 0
     - 747,204
     - `Antennas at the frame macro inputs <a1_macro_antennas.rst>`_
   * - t11
     - a6ffb08 (on f13's placement)
     - joplin_fsc
     - clock stage, global route, routing
     - +0.058 (panel, global route); +0.244 routed
     - --
     - --
     - --
     - --
     - 752,132
     - `The designed panel branch on run f13's placement <t11_panel_branch.rst>`_
   * - f14
     - 9a9f966
     - both
     - clean build to GDS at eight threads; sign-off without the function checks
     - chip: slack check passes; partition +1.589
     - 0
     - partition +0.055
     - --
     - see record
     - 777,031
     - `Release 1.1 candidate at two thread counts <f14_signoff.rst>`_
   * - f14b
     - 9a9f966
     - joplin_fsc
     - clean build to GDS at four threads; sign-off timing and layout
     - panel +0.170 (own check)
     - --
     - --
     - --
     - --
     - --
     - `Release 1.1 candidate at two thread counts <f14_signoff.rst>`_
   * - f15
     - fd15b64
     - both
     - clean make signoff at eight threads: SIGNOFF PASS at both levels (the chip's sign-off run again on the same databases after its first run was killed for want of memory), own checks pass; release runs of both levels pass; hand-off manifest written (release 1.1)
     - partition +1.589; chip +0.190
     - 0
     - partition +0.055; chip +0.077
     - --
     - pass at both levels
     - 777,191
     - `Release 1.1 <f15_release.rst>`_
   * - f15b
     - fd15b64
     - joplin_fsc
     - clean build to GDS at four threads; sign-off timing and layout: 15 passed, none failed; own panel, clock, flat and antenna checks pass
     - +0.190
     - 0
     - +0.072
     - --
     - --
     - 777,031
     - `Release 1.1 <f15_release.rst>`_
   * - x2
     - 61165d0
     - both
     - clean make signoff on another machine: SIGNOFF PASS at both levels, own checks pass (reported, not re-measured here)
     - partition +1.581; chip +0.190
     - 0
     - partition +0.055; chip +0.076
     - --
     - pass at both levels
     - 7.7717e+05 (as reported)
     - `Release 1.1 rebuilt on another machine <x2_release_1_1_rebuilt.rst>`_
   * - c1
     - 757a77a, 4c7e002 (on f15's databases)
     - both
     - capture mode read on release 1.1's routed databases: sign-off timing and crossings, flat timing, clock report; trials of the clock stage and the ECO's capture rounds
     - capture +2.837 (chip, slow)
     - 0
     - capture +0.077 chip, +0.055 partition (fast)
     - --
     - --
     - --
     - `Capture timing on release 1.1's databases <c1_capture_on_f15.rst>`_
   * - f16
     - 4c7e002
     - both
     - clean make signoff at eight threads: partition SIGNOFF PASS (29 passed); chip stopped before its sign-off, flat timing failed func and bist at slow
     - partition +1.581; chip -1.138 (flat, func)
     - -5.007 (flat)
     - partition +0.055
     - --
     - partition pass
     - --
     - `Capture in the flow <f16_capture_build.rst>`_
   * - f17
     - d62b45e (on f16's routed chip and partition)
     - joplin_fsc
     - chip ECO again with driver sizing, GDS, sign-off: SIGNOFF PASS (30 passed), own checks pass (clock gating after the specification's fix)
     - +0.190 (panel outputs)
     - 0
     - +0.077
     - --
     - pass
     - 779,778
     - `Capture in the flow <f16_capture_build.rst>`_
   * - b1
     - 757a77a, and the bench at the next commit
     - joplin_fsc
     - RTL bench: the clock gate's model traced (a plain latch model takes a third off each run, not adopted); the bench's build shrunk (17 of 17, identical logs)
     - --
     - --
     - --
     - --
     - --
     - --
     - `Bench speed and the clock gate's latch <b1_bench_speed.rst>`_
   * - f18
     - 6e0c644
     - both
     - clean build to the final databases, no GDS or sign-off; read with the constraints of 2f06689: ``scan_en`` to ``scan_out`` -1.931 ns in capture at slow
     - +0.188 (panel outputs, flow's report)
     - 0
     - +0.184 (flow's report, slow)
     - --
     - --
     - 785,717
     - `Scan enable timed in capture <f19_scan_enable.rst>`_
   * - f19
     - da44e8d
     - motion_est
     - clean build, GDS, sign-off: SIGNOFF PASS (29 passed), own checks pass
     - +1.466
     - 0
     - +0.049
     - --
     - pass
     - 455,681
     - `Scan enable timed in capture <f19_scan_enable.rst>`_
   * - f19
     - da44e8d
     - joplin_fsc
     - clean build, GDS, sign-off: clocks failed (``led_en`` port skew 0.511 ns against 0.5 ns), run ended before mutants, DRC and LVS; own checks pass
     - +0.156 (panel outputs, flow's report)
     - 0
     - +0.157 (flow's report, slow)
     - --
     - not run
     - 761,001
     - `Scan enable timed in capture <f19_scan_enable.rst>`_
   * - f20
     - 3dae1f8 (f19's build, chip ECO again from its routed database)
     - joplin_fsc
     - chip ECO, GDS, sign-off: SIGNOFF PASS (30 passed), own checks pass
     - +0.169 (panel outputs)
     - 0
     - +0.080
     - --
     - pass
     - 761,025
     - `Scan enable timed in capture <f19_scan_enable.rst>`_
   * - f21
     - faddf27
     - motion_est
     - clean build, GDS, release run: SIGNOFF PASS (30 passed); own antenna check in process order fails (one net at 200.33 against 200)
     - +1.469
     - 0
     - +0.051
     - --
     - pass
     - 455,719
     - `Release 1.2 candidates <f22_release_candidate.rst>`_
   * - f21
     - faddf27
     - joplin_fsc
     - clean build, GDS, own checks (antenna fails on the partition's net); release run stopped after 27 minutes
     - --
     - --
     - --
     - --
     - not run
     - --
     - `Release 1.2 candidates <f22_release_candidate.rst>`_
   * - f22
     - e09d9ec
     - motion_est
     - clean build, GDS, release run: SIGNOFF PASS (30 passed, record 16 of 16)
     - +1.458
     - 0
     - +0.050
     - --
     - pass
     - 455,654
     - `Release 1.2 candidates <f22_release_candidate.rst>`_
   * - f22
     - e09d9ec
     - joplin_fsc
     - clean build, GDS, release run: 30 passed, failed record (excepted endpoints 1,328 against f20's 1,296); every own check passes
     - +0.178 (panel outputs)
     - 0
     - +0.071
     - --
     - pass
     - 763,340
     - `Release 1.2 candidates <f22_release_candidate.rst>`_
   * - f23
     - 7d67a2f
     - joplin_fsc
     - clean build, GDS; the kit's main deck (34 of 37 tables): 2 M3Fil.c inside the partition's east edge; own wide-line check: 2 TM2.bR at the core ring
     - --
     - --
     - --
     - --
     - 4 markers
     - --
     - `The kit's DRC decks on the layout <f25_kit_decks.rst>`_
   * - f25
     - 7a5b8ce
     - motion_est
     - clean build, GDS, sign-off --record: SIGNOFF PASS (29 passed); kit's decks in full and wide-line rules: no marker
     - +1.469
     - 0
     - +0.047
     - --
     - pass
     - 455,670
     - `The kit's DRC decks on the layout <f25_kit_decks.rst>`_
   * - f25
     - 7a5b8ce
     - joplin_fsc
     - clean build, GDS, sign-off --record: SIGNOFF PASS (30 passed); no M3Fil.c or TM2.bR marker; kit's extra rules: 69 Pad.d1R at the bond pads; every other own check passes
     - +0.151 (panel outputs)
     - 0
     - +0.081
     - --
     - sign-off pass; kit deck 69 Pad.d1R
     - 760,948
     - `The kit's DRC decks on the layout <f25_kit_decks.rst>`_

``signoff.csv`` holds run f25's figures of both levels, from its
``--record`` sign-off runs. Before that it held the timing figures of run
f22's chip (from its ``--only timing --record`` run), f20's other chip
figures, and f19's partition figures. Before that it held f20's (chip) and f19's
(partition). Before them it held f17's and f16's, and before those run
f15's for both levels, as
``signoff run --record`` wrote them in its sign-off runs; release 1.0's
release runs compared against f13's.
