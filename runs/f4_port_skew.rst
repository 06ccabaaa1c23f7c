==========================================================
f4: chip ECO with a clock trim at the irq register
==========================================================

Sign-off of run f3 failed the chip on one item: the port register of
``irq`` was clocked 0.5035 ns before the mean arrival of the ``clk``
registers at the slow corner, against a limit of 0.5 ns. The register sits
near the clock root in the south, on a short branch of the tree.

The chip's ECO now adds a chain of clock buffers ahead of each output-port
register on ``clk`` (the panel group and the scan outputs aside) that it
finds more than 0.3 ns before the registers' mean, aiming at 0.15 ns. The
edit runs in the first round's incremental route, after the electrical
repair and before the hold delay cells. Run f4 rebuilt the chip from its ECO
with ``make joplin_fsc.gds`` at eight threads (commit 20df86e; the
partition's ECO ran again on the changed script and wrote the same
database, so nothing after it changed).

::

   eco: worst hold slack -0.165 ns
   eco: irq register 0.400 ns before the mean of 3.415 ns, 4 clock buffers ahead of it
   eco: 61 delay cells inserted, 0 endpoints left:
   eco: worst hold slack -0.016 ns
   eco: 9 delay cells inserted, 0 endpoints left:

The flow reads the register 0.10 ns nearer the mean than sign-off does.

Results
=======

``signoff run signoff/joplin_fsc.toml --record`` on the f4 chip (ten cores),
as far as it had come when this record was written: 26 checks passed and
none had failed.

.. list-table::
   :header-rows: 1

   * - Check
     - f3
     - f4
   * - clocks (port skew)
     - FAIL, ``irq`` register 0.5035 ns from the mean
     - PASS, 27 of 27
   * - slack, every mode and corner
     - setup +0.262 ns, hold +0.069 ns
     - setup +0.265 ns (slow), hold +0.069 ns (fast), 57 of 57
   * - antenna, constrained, exceptions, electrical, routing
     - pass (rows of f2 aside)
     - PASS
   * - gatesim, bench, coverage, equiv, crossings, placement, grid
     - PASS
     - PASS
   * - sdc, macros, power, ir, rtl, mutants
     - PASS
     - PASS
   * - lvs, drc
     - PASS
     - still running when this record was written (65 minutes into the run;
       in f3 they reported at 83 and 105 minutes)

The slack figures are the least slack in sign-off's own setup and hold
reports of each mode and corner, read in the same way on f3 (where they
agree with its recorded figures).

The project's own checks on the f4 databases:

.. list-table::
   :header-rows: 1

   * - Check
     - f4
   * - Flat timing, every mode, slow and fast
     - pass
   * - Panel data-to-clock skew (limit 0.8 ns)
     - 0.734 ns slow, 0.593 ns fast
   * - Panel setup slack at slow (final stage)
     - +0.227 ns
   * - Clock skew on ``clk`` (own limit 0.8 ns)
     - 2.072 ns slow, 1.041 ns fast (fail)
   * - Utilization, scan shift
     - pass (52.1% chip, 51.3% partition)
   * - Antennas in process order
     - three nets at 201.1 to 210.1 (fail, as in f3)

The verdict of the f4 sign-off run is therefore open. Every check that
the ECO change could affect apart from DRC and LVS has passed.
