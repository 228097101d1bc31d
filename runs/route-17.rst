Run route-17: release 1.3's flow from synthesis
===============================================

Route-17 is one uninterrupted ``make signoff`` on a clean clone of commit 2851eb8 with 8 threads and an empty HOME
(the clone was checked out at 58df2bc, that commit before its message was reworded: the same tree, 669ea2f; started
19:26 UTC, ended 23:20 UTC, 234 minutes, make status 0). Between 02eb15f (release 1.3) and 2851eb8 only comments,
documents and records changed, so the run is release 1.3's flow from synthesis to every check in one go, which
route-16 (runs/route-16.rst) did not do: route-16 took route-15's base variant. A clean clone's ``.ci/run`` ran
beside it for its first 16 minutes (synthesis and floorplan); nothing else ran on the machine.

Sign-off gave **SIGNOFF PASS** with 28 groups, ``scripts/measure_clocks.tcl`` read 336.1 ps of gclk insertion
delay and 78.6 ps of skew at SS against the specification's 350 ps and 80 ps, and every project check passed.

The same layout as route-16
---------------------------

Every figure is route-16's. Global routing ended with 833,487 vias and a 3D usage of 3,580,813, as route-15's base
did; the ECO split the same eight local-tree nets; the routed trim reported the same branch middles (304.2 to 321.2
ps after, target 317.5 ps, latest pin 323.0 ps, 7 stages in, 67 out); and round 1 found nothing to change (setup
+24.0 ps, hold +4.5 ps). ``signoff run --record`` wrote a ``runs/signoff.csv`` equal to the one committed from
route-16, byte for byte. KLayout's layout comparison (``LayoutDiff``) found the final GDS of route-17 and route-16
identical in every cell, layer and shape (the GDS files themselves differ); the LEF view, the functional SS Liberty
view and the layout picture are equal byte for byte.

.. code-block:: text

   [INFO FLW-0972] local tree split: 8 nets split
   [INFO FLW-0956] ECO route: 0 violations after 28.366666666666667 min
   [INFO FLW-0961] gclk routed trim: branch middles 284.7 to 362.2 ps before, 304.2 to 321.2 ps after, target 317.5 ps, latest pin 323.0 ps, stage 20.2 ps
   [INFO FLW-0956] ECO route: 0 violations after 30.45 min
   [INFO FLW-0940] round 1, routed: setup 24.0 ps (TNS 0.0 ps), hold 4.5 ps, 0 slew misses
   SIGNOFF PASS bergamot_psw: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   measure_clocks: limits 350 ps insertion, 80 ps skew, 30 ps gate spread, 85% gated; all met

.. list-table:: ``scripts/measure_clocks.tcl`` on route-17's ECO result, extracted, 5% derates (ps)
   :header-rows: 1

   * - corner
     - gclk insertion
     - gclk skew
     - gate spread
     - fclk insertion / skew
   * - SS
     - 336.1
     - 78.6
     - 14.2
     - 156.8 / 30.1
   * - TT
     - 264.8
     - 61.7
     - 9.9
     - 118.9 / 22.0
   * - FF
     - 226.5
     - 58.2
     - 7.8
     - 98.4 / 20.0

Time and memory
---------------

Synthesis to the base variant's GDS took 119 minutes (detailed route 52.8 minutes, peak 32.3 GB), the ECO 77
(the split route 28.4 and the ECO route 30.5 minutes) and sign-off with the project's checks 38.

The rest
--------

IR drop 2.23% on VDD and 1.65% on VSS, power 79.9 mW; 90,354 cells in the timing report, 58.1% utilisation and
5.9% SLVT (gclk setup +24.0 ps, fclk +113.1 ps at SS). The scan shift passed through all eight chains (14,851
flops), the four-state simulation passed (6,111 samples, no error), ``make views-check`` passed 13 of 13 and the
Liberty views of both modes 46 of 46 at SS, FF and TT. Not run here: ``signoff run --release`` (route-16's
figures are the release's, and runs/signoff.csv is unchanged), ``make views-case`` and the floorplan check, which
runs in ``make test``.
