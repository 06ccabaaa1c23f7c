==================================================================
a1: antennas at the frame macro inputs seen by the router
==================================================================

The process-order antenna check (``make antenna-strict``) failed in run f11
(one net, ratio 209.4) and in the clean rebuild x1 (ratio 201.2, net not
known here), and passed in f12 and f13, while the router's own check
passed in all of them. This record finds the cause on f11's databases,
changes the global route stage at commit 952f9d3, and judges the change at
global route and routing on run f13's databases and on f11's routed chip.

Cause
=====

The marker of f11 was re-read from its report
(``joplin_fsc/antenna_strict/antenna.lyrdb`` in f11's build folder). Its
two polygons are gate area inside frame macro 3 (0.2009 um2 in all), and
the ratio is reached at the Metal2 step, not above::

   m1_ratio 0.906   m2_ratio 208.534   m3_ratio 0   has_diode 0   sum_m1_m2 209.440

The gate belongs to ``A_BIST_ADDR[5]`` (net13869), not to
``A_BIST_ADDR[3]``, which earlier notes named from the marker's position.
Tracing the layout from the gate through Cont, Metal1, Via1 and Metal2
(klayout, f11's ``final.gds``) gives 41.88 um2 of Metal2 at that step. Of
it, 28.17 um2 is the chip's own wire, a Metal2 run of 139 um from the pin
up the channel, and the rest is the macro's own Metal2 between its pin and
its gate. The kit's LEF states that part on the pin
(``ANTENNAPARTIALMETALAREA 13.6617 LAYER Metal2``,
``ANTENNAMAXAREACAR 68.925566``), together with the gate area
(``ANTENNAGATEAREA 0.20085``).

The router does read the gate area of every SRAM input, since the kit's
LEF gives it. It does not add the macro's own metal. On f11's routed chip,
``check_antennas`` read 140.2 at that pin, which is the chip's wire alone.
The macro's own ratio reaches 70 on some inputs of the 2048x64 and 512x64
macros, so a chip wire that the router passes at 130 to 200 can fail the
deck. The diode that global routing puts beside each long macro net stands
outside the 20 um halo. It protects the pin only from the layer on which
the router joins it, which was above Metal2 in f11.

Fix
===

The global route stage (``flow/scripts/grt.tcl``) reads each macro's LEF
from the kit and gives every input pin in the database a gate area reduced
by the macro's own ratio, ``g * (1 - c / 200)``, where ``c`` is the pin's
``ANTENNAMAXAREACAR`` and 200 is the technology LEF's cumulative limit. The
router's ratio at the limit then equals the deck's sum of the macro's wire
and the chip's. Below the limit the router reads less than the deck (a pin
with ``c = 68.9`` and a chip ratio of 100 reads 152.6, against 168.9 in the
deck), so the repair margins are smaller there than they appear. Above the
limit it reads more (213.9 for the deck's 209.4). The global route, route
and ECO stages then check and repair those pins with their own commands.
No LEF is copied, and the kit's views are unchanged. The databases from
global route on carry the reduced values, and so does ``final.odb``, which
sign-off reads. The ``[[macro]]`` tables still name the kit's views. With
the reduced values written into a copy of f13's ``final.odb``, sign-off's
macro and antenna checks passed (``signoff run signoff/joplin_fsc.toml -j 1
--only macros,antenna``: antenna 1 of 1 items, macros 11 of 11). The
original database was put back afterwards.

A diode joined on Metal2 at each pin (a narrower halo on the pin edge) was
not made. It would move every placement, and the repair above already
joins a diode on Metal2 where it is needed (see the trial below).

Runs
====

Main run: run f13's build folders copied into a fresh build folder, then::

   make THREADS=4 -o build/motion_est/motion_est.lef -o build/motion_est/motion_est_slow.lib \
     -o build/motion_est/motion_est_typ.lib -o build/motion_est/motion_est_fast.lib \
     -o build/motion_est/final.gds joplin_fsc.route

The partition's views are held at f13's, since ``grt.tcl`` also feeds the
partition's stages and a change of its views would rebuild the chip from
floorplan. Global route took 742 s and routing 1451 s. Both stages came out
as f13's: the same 147 antenna nets at global route repaired with 93 jumpers
and 94 diodes, the same slack summary, 32,513 cells over 747,204 um2,
231,574 vias and 10 antenna nets after detailed routing, repaired by 12
diodes in one round. No frame macro input came near the limit in this
placement, so the reduced gate areas changed nothing.

Trial on f11: the route stage's antenna rounds of ``route.tcl`` on f11's
``8_0_drt.odb`` with the reduced gate areas, then the layout streamed
without fill or seal ring and the process-order check run on it::

   openroad -exit trial.tcl                  (from 8_0_drt.odb of f11, 4 threads)
   python3 flow/scripts/gds.py ... --out 8_route.gds
   THREADS=3 bash scripts/antenna_strict.sh 8_route.gds joplin_fsc antenna_strict

Antenna nets counted by ``check_antennas`` (all nets, and frame macro
inputs at or over 200):

.. list-table::
   :header-rows: 1

   * - Database
     - Kit LEF's gate areas
     - Reduced gate areas
     - Largest macro input ratio (reduced)
   * - f13 global route, before repair (one session, both views on one route)
     - 149, 0 at macros
     - 149, 0 at macros
     - 147.8, frame macro 6 ``A_DIN[55]``
   * - f13 after detailed route, before repair
     - 10, 0 at macros
     - 10, 0 at macros
     - 119.0, frame macro 4 ``A_ADDR[1]``
   * - f13 routed (``8_route.odb``), and this run's
     - 0
     - 0
     - 119.0, frame macro 4 ``A_ADDR[1]``
   * - f13 partition, ``final.odb``
     - 0
     - 0
     - 197.9, ``u_projection_1`` ``A_BIST_ADDR[0]``
   * - f11 after detailed route, before repair
     - 14, 0 at macros
     - 15, 1 at macros
     - 213.9, frame macro 3 ``A_BIST_ADDR[5]``
   * - f11 routed, as f11 left it
     - 0
     - 1, 1 at macros
     - 213.9, frame macro 3 ``A_BIST_ADDR[5]``
   * - trial on f11, after two repair rounds
     - --
     - 0
     - 142.4, frame macro 1 ``A_DIN[63]``

In the trial, the first round put 17 diodes in and left one net (a
``sg13g2_mux2_1`` select input at 207.6), and the second round put one
more. The diode for macro 3's ``A_BIST_ADDR[5]`` (``ANTENNA_115``) stands
about 23 um above the pin and is joined on Metal2. Traced in the streamed
layout, the gate's Metal2 step now holds 35.99 um2 of Metal2 and 2.0154 um2
of diode diffusion, so the deck takes that step and the later ones as
protected. The process-order check on the whole streamed chip, partition
included, then passed::

   antenna deck on .../f11_trial/8_route.gds: 2961 s, exit 0
   ANTENNA PASS: no marker in 31 rules

f11's own ``final.gds`` had failed the same check with 12 markers in 6
rules (``Ant.b_Metal2`` to ``Ant.b_TopMetal2``, 209.4).

Diodes in the routed chip: 663 beside macro inputs and 47 at the
partition's edge (global route, before the change as well), and 106 from
the router's repair, as in f13. The trial has 125 repair diodes: 107 from
f11's global route and the 18 of its two rounds (f11's own rounds put in
17).

Not run
=======

- The main run stopped after routing. The ECO, final and GDS stages and
  ``make antenna-strict`` were not rerun on it. Its routing equals f13's,
  whose check found no marker.
- The partition was not rebuilt. Its ``u_projection_1`` ``A_BIST_ADDR[0]``
  reads 197.9 with the reduced gate areas in f13, so a rebuild can land
  over 200 and the next full build repairs it.
- The trial stops at the route stage of f11 and was streamed without fill
  and seal ring, which hold no gate. Its ECO stage was not run, and its
  timing and slew after the 18 diodes were not measured. In the main run
  the global route slack summary is f13's to the picosecond, and routing
  is f13's, so no timing effect arises there.
- The x1 markers could not be named, since that build is not on this
  machine. Its markers start at Metal3, as a pin whose gate the macro joins
  on Metal3 would show, and the same gate areas cover those pins.
