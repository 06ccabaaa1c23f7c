==========
Runs
==========

Each row is one run of the flow from a clean build folder, at the commit
given. Slack is at the slow corner (1.08 V, 125 C) with 5% OCV derates and
0.35 ns setup uncertainty. Before the clock tree the clocks are ideal, so the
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
