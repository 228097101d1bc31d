ECO routing with the kept wires
===============================

Route-9's post-route ECO changed 65 nets (8 slew buffers, 1 hold buffer) and then routed all 90,830 signal
nets again, in 45.6 minutes and 32.0 GB with 8 threads. The wires of the untouched nets had been given up after
route-6's ECO, where the detailed router reported about 1.1 million violations in the first tenth of its
first pass when they were kept. We looked for the cause on copies of route-9's databases, found two, and the
ECO now routes only the changed nets. On the copy this gave 0 violations in a 45.2-minute session with 4
threads, against about 50 minutes with 8 threads for the whole re-route, and a third of its CPU time.

The two sessions
----------------

We compared what the ECO's routing session loads and sets with the flow's detailed route session
(``detail_route.tcl`` of the flow on ``5_1_grt``):

.. list-table::
   :header-rows: 1

   * - item
     - flow's detailed route
     - ECO's routing session (route-9)
   * - database
     - ``5_1_grt``: no signal wires, guides on every net
     - ``7_1_eco_repair``: wires on 90,765 nets, none on the 65 changed nets, guides on all 90,830
   * - routing layers
     - M2 to M7, stored in the block by global routing
     - the same, read from the block (M2 to M7)
   * - tracks
     - one grid a layer, M1 to M7, from the floorplan
     - the same grids
   * - clock rules
     - non-default rules taken off by ``flow/route_setup.tcl`` before global routing
     - none left on any net; the clock layers M5 to M7 bind the global router alone
   * - fill cells
     - none yet
     - none (``remove_fillers`` in ``flow/eco.tcl``)
   * - ``detailed_route`` arguments
     - ``-droute_end_iter 64 -drc_report_iter_step 5 -verbose 1``, via generation on, no via-in-pin layers
     - the same
   * - pin access
     - the router's own: 503 unique instances, no pin without an access point
     - the same: 503 unique instances, ``#stdCellPinNoAp = 0``

The settings match. What differs is the database.

Cause 1: extraction rewrites the wires
--------------------------------------

``flow/eco.tcl`` extracted its parasitics from the routed database and then wrote that database for the routing
session. ``extract_parasitics`` re-encodes the wire of every net that it reads. On one net of the routed base
database::

    before: wire entries 3185 count 1524      (net10565)
    after:  wire entries 1391 count 298

The router's own check (``drt::check_drc``) on the same 30 um square (100 to 130 um by 40 to 70 um) of four
databases:

.. list-table::
   :header-rows: 1

   * - database
     - violations
   * - route-9 ``base/6_final`` (routed, not extracted)
     - 9
   * - the same, after ``extract_parasitics`` in the session
     - 40,045
   * - route-9 ``eco/7_1_eco_repair``
     - 40,046
   * - route-9 ``eco/6_final`` (every net routed again)
     - 6

On the repaired database they were shorts (10,000, the report's limit for one type, mostly M2 and M3, many
of them against the VDD rails), rect-only and minimum-area shapes (10,000 each) and spacing and end-of-line
rules. About 47 such squares cover the L, which matches the million violations seen on route-6. Route-6's
attempts with and without the kept nets' guides both read an extracted database, so both saw them.

Cause 2: guides on the kept nets
--------------------------------

Track assignment lays out every net that has guides, also over the wires that a kept net already has. With
all guides left on route-9's repaired database it assigned as many wires as a whole route::

    [INFO DRT-0184] Done with 418032 vertical wires in 11 frboxes and 298886 horizontal wires in 7 frboxes.

With guides only on the changed nets::

    [INFO DRT-0184] Done with 794 vertical wires in 11 frboxes and 558 horizontal wires in 7 frboxes.

The first trial (route-9's repaired database, all guides, 4 threads) held 31.6 GB at 20% of its first pass,
against 21.5 GB at that point of the whole re-route with 8 threads, and was stopped there for memory, before its
first violation count. We did not run the two causes apart on a full pass.

Fix
---

- ``flow/eco_extract.tcl`` extracts in a session of its own and only writes the SPEF (``7_eco_before.spef``,
  the same file as route-9's, byte for byte past the header). ``flow/eco.tcl`` reads it, ahead of the SDC, and
  writes the repaired database with the wires as routed. The repair came out as on route-9: setup +28.6 ps,
  hold +2.2 ps, 8 slew buffers in 9 nets, 1 hold buffer, 65 nets to route again.
- ``flow/eco_route.tcl`` clears the guides of the nets that kept their wires and routes. The router takes the
  kept wires as they are in its first three passes. The session fails when the router stops with an error,
  leaves a net open or leaves a violation.
- ``make eco`` then runs the same script with ``ECO_ROUTE_ALL=1``, which is the former whole re-route.

Result
------

``flow/eco_extract.tcl``, ``flow/eco.tcl`` and ``flow/eco_route.tcl`` on a copy of route-9's ``base/6_final``
(variant ``eco2``), 4 threads::

    [INFO FLW-0954] ECO route: 65 changed nets routed, 90765 nets keep their wires
    [INFO DRT-0199]   Number of violations = 389.
    [INFO DRT-0199]   Number of violations = 9.
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0198] Complete detail routing.
    [INFO DRT-0267] cpu time = 02:18:47, elapsed time = 00:36:30, memory = 28381.16 (MB), peak = 29967.50 (MB)
    [INFO FLW-0956] ECO route: 0 violations after 44.75 min

.. list-table::
   :header-rows: 1

   * - 
     - whole re-route (route-9)
     - incremental (copy)
   * - threads
     - 8
     - 4
   * - nets routed
     - 90,830
     - 65
   * - violations after the first pass
     - 26,332
     - 389
   * - last pass (0 violations)
     - 19th
     - 5th
   * - pin access
     - 4.5 min
     - 8.0 min
   * - routing passes, elapsed (CPU)
     - 45.6 min (5 h 32 min)
     - 36.5 min (2 h 19 min)
   * - session, wall clock
     - about 50 min (pin access and passes)
     - 45.2 min
   * - peak memory
     - 32.0 GB
     - 30.7 GB

The first two passes still visit every tile of the die, 17 to 19 minutes each with 4 threads, although they
route 65 nets, and the router's memory stays near 30 GB. The saving is in CPU time (2.4 times less) and in the
wires of 90,765 nets, which keep the timing that the ECO's repair saw. The incremental route was not run with 8
threads, and the fallback with ``ECO_ROUTE_ALL=1`` was not run again after the change; it is the former script.
The ECO session's written database carries no guides on the kept nets; nothing after it reads them.

Timing and clocks of the copy
-----------------------------

The fixed ``flow/report_timing.tcl`` and ``scripts/measure_clocks.tcl`` on the copy's final database, against
route-9's ECO variant (whole re-route):

.. list-table::
   :header-rows: 1

   * - figure at SS
     - route-9 ECO (whole re-route)
     - copy (incremental)
   * - ``func`` gclk setup / hold
     - +22.1 / +37.6 ps
     - +28.7 / +36.2 ps
   * - ``func`` fclk setup / hold
     - +127.0 / +39.1 ps
     - +125.7 / +39.1 ps
   * - gate output spread
     - 30.2 ps
     - 28.9 ps
   * - gclk insertion / skew
     - 391.8 / 130.5 ps
     - 390.8 / 130.5 ps

The kept wires keep the base route's clock nets, so the gate output spread stays at the base variant's 28.9 ps
and meets its 30 ps limit, where the whole re-route moved it to 30.2 ps. Setup at SS is +28.7 ps, as the ECO's
repair estimated (+28.6 ps), where the re-route gave +22.1 ps. Insertion delay and skew still miss their
limits, as on route-9.

Not run: sign-off on the copy, so hold at FF (the binding corner, +3.0 ps after route-9's ECO) is not known
for the incremental route; the GDS of the copy; the whole ``make eco`` target, whose three sessions were run
one by one with the project's ORFS arguments and 4 threads.

Run eco-5: the incremental route on route-10
--------------------------------------------

Eco-5 ran the three ECO sessions of commit dc3b748 with 8 threads on a copy of route-10's base variant (route-10
itself had used the whole re-route of commit 85a2354). The repair was route-10's own: 79 nets changed, hold
+3.6 ps and 0 slew misses on the estimate. The incremental route came down to 2 violations by its third pass and
kept them through the remaining 61 passes:

.. code-block:: text

   [INFO FLW-0954] ECO route: 79 changed nets routed, 91199 nets keep their wires
   [INFO DRT-0199]   Number of violations = 541.
   [INFO DRT-0199]   Number of violations = 28.
   [INFO DRT-0199]   Number of violations = 17.
   [INFO DRT-0199]   Number of violations = 2.
   ...
   [INFO FLW-0956] ECO route: 2 violations after 38.56666666666667 min
   [ERROR FLW-0957] the incremental route left 2 violations

   violation type: Metal Spacing
       srcs: inst:g_bank\[0\].u_tail.u_sram.u_ram net:net9676
       bbox = (198.2880, 85.1040) - (198.3060, 85.1170) on Layer M3
   violation type: Short
       srcs: net:net9905 net:net9676
       bbox = (209.7000, 85.0810) - (209.7180, 85.1450) on Layer M3

Net9676 is a changed net (16 pins, no wire in the repaired database) and net9905 a kept net, both along the north
edge of tail bank 0's SRAM. The router could not move the kept net's wire, so the short stayed. Pin access and
the first two passes took 25 minutes of the 38.6; the passes at 2 violations about 12 s each.

Fix (commit 02a1f47): when the incremental route leaves violations, ``flow/eco_route.tcl`` takes every signal
net named in them, removes its wires, gives it back its global route from the database that the session started
from (``7_1_eco_repair.odb``, read into a second database), clears the guides of every net that has wires, and
routes again. The guide copy was tried on eco-5's database for the two nets above (54 and 70 guides copied).
Make keeps the whole re-route as its fallback if the second pass fails too. Run eco-6 below is its first use.
