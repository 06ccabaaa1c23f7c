==================================================
r1: first routing of both levels, and its failures
==================================================

The new routing stages (``grt.tcl``, ``route.tcl``, ``eco.tcl``,
``final.tcl``) were tried by hand on the clock-tree databases of run c1, at
the 3,360 um core, with chains still unstitched. The partition ran on four to
six threads and the chip on eight, side by side.

Global route
============

Neither level overflowed with the layer adjustments of 0.65 on Metal2, 0.5
on Metal3 and 0.15 above. The chip used 6.1% of its routing resources and
the partition 12.6%::

   motion_est  Metal2 40.62%  Metal3 22.02%  Metal4 9.41%  Metal5 0.23%   overflow 0
   joplin_fsc  Metal2 13.68%  Metal3 10.14%  Metal4 4.25%  Metal5 2.72%   overflow 0

At the chip, repair on global-route parasitics took 280 s and left the core
clock at +0.083 ns and hold at -0.006 ns (slow corner). The panel outputs
stayed at -1.168 ns, the branch imbalance of run c1.

Detailed route
==============

The partition routed clean in 384 s (first attempt) and 533 s (second, at
six threads while the chip ran), 19,190 nets, 101,508 vias. Two nets broke
the antenna rule, and the second detailed route after their diodes took
285 s more.

Both first attempts then stopped on the script's second ``detailed_route``::

   [ERROR DRT-0509] -bottom_routing_layer is deprecated. Use set_routing_layers command instead.

The chip's run was lost this way after 927 s of clean routing (2,619,370 um
of wire, 21 antenna nets left). The layers now come from
``set_routing_layers`` alone, and the stage writes ``8_0_drt.odb`` after the
first route so that a later failure keeps it.

Engineering change
==================

The first ECO script extracted parasitics in the same session as the
incremental route, and ``detailed_route`` then stopped::

   [ERROR DRT-1010] Unsupported non-orthogonal wire ... layer Metal2 on net net3802

Extraction alters the wires it reads, so the routing stage now extracts after
writing its database, and the ECO reads that SPEF. On the partition the ECO
at the fast corner found 26 hold misses (-0.108 ns, at the projection
macros' BIST enables, because this database had no fast-corner hold repair);
three buffers cleared them and 53 nets were routed again.

Sizing
======

The routed partition had 457,162 um2 of standard cells without fill, 19%
more than its synthesized cells with their scan twins (383,299 um2). The
test-enable buffering added later in placement gives about 6,400 um2 more.
The flow now scales the cells after scan by 1.22 (partition) and 1.24
(chip) when it sizes the core, in place of the fixed trial core.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells after scan (um2)
     - At clock tree (um2)
     - Routed (um2)
     - Growth
   * - motion_est
     - 383,299
     - 457,134
     - 457,162
     - 1.193
   * - joplin_fsc
     - 611,209
     - 743,264
     - not routed
     - 1.216 at clock tree
