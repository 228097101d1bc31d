Run route-15: the parser mend and the cut resistances
=====================================================

Route-15 is one uninterrupted ``make signoff`` on a clean clone of commit c8317bd with 8 threads and an empty HOME
(started 13:43). The commit carries the parser's mend (a configuration record in slot 1 waits a cycle behind a
reserved record dropped from slot 0) and sets, in the clock measurement and the hand-off SPEF, the cut resistances
that the ECO's extraction and the final timing report already set (``flow/cut_resistance.tcl``; the database held
the same values already, see below). The flow is
release 1.2's otherwise. Nothing else routed on the machine during its detailed route.

Sign-off gave **SIGNOFF PASS** with 28 groups, but ``scripts/measure_clocks.tcl`` read the gclk insertion delay at
SS at 355.4 ps against 350 ps and the gclk skew at 100.9, 88.8 and 82.4 ps at SS, TT and FF against 80 ps, so
``make signoff-clocks`` failed and the run is not a release.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - synthesis to detailed placement
     - 87,377 cells after synthesis (route-14: 87,534)
   * - clock tree and balance on global routes
     - 3,697 hold buffers; gclk branch middles 360.7 to 387.4 ps against 375.1 ps
   * - global route with repair, clock lines
     - no overflow, 613 hold buffers; guides along the line for 117 trunk nets, spacing on 17
   * - detailed route
     - 0 violations, 48.8 min, 32.4 GB (26,700 violations after the first pass)
   * - ECO: extraction, routed trim and repair
     - target 317.5 ps, 7 stages in, 70 out; 186 nets and one branch wire to route again
   * - ECO route
     - 0 violations after 30.0 min, no ``DRT-1231``
   * - repair round 1 (shift at FF, then functional)
     - shift hold +4.0 ps; setup +17.7 ps, hold +4.0 ps; nothing to change

.. code-block:: text

   [INFO FLW-0961] gclk routed trim: branch middles 290.8 to 362.2 ps before, 308.5 to 321.2 ps after, target 317.5 ps, latest pin 349.9 ps, stage 20.1 ps
   [INFO FLW-0962] routed trim: 7 stages added, 70 removed
   [INFO FLW-0956] ECO route: 0 violations after 29.95 min
   [INFO FLW-0940] round 1, routed: setup 17.7 ps (TNS 0.0 ps), hold 4.0 ps, 0 slew misses

Sign-off
--------

``signoff run --record`` on the ECO variant:

.. code-block:: text

   PASS  slack 39 of 39, clocks 13 of 13, electrical 13 of 13, corners 11 of 11, gatesim 24 of 24, lvs 7 of 7,
         power 4 of 4, ir 2 of 2, drc 3 of 3, routing 6 of 6, rtl 6 of 6, bench 17 of 17, mutants 2 of 2, ...
   figures: synth_cells=87377 cell_area_um2=12714 wire_length_um=6.2413e+05 power_mw=79.948
            setup_slack_ns=0.017701 hold_slack_ns=0.003986 timed_endpoints=62374
   SIGNOFF PASS bergamot_psw: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The static IR drop is 2.24% on VDD and 1.65% on VSS (sign-off's ``ir``). The timing report gives 90,343 cells,
58.1% utilisation of the L and 5.9% SLVT.

The clocks
----------

.. list-table:: ``scripts/measure_clocks.tcl`` on route-15's ECO result, extracted with the cut resistances, 5% derates (ps)
   :header-rows: 1

   * - corner
     - gclk insertion
     - gclk skew
     - gate spread
     - fclk insertion / skew
   * - SS
     - **355.4**
     - **100.9**
     - 14.2
     - 156.8 / 30.1
   * - TT
     - 285.7
     - **88.8**
     - 9.9
     - 118.9 / 22.0
   * - FF
     - 248.5
     - **82.4**
     - 7.8
     - 98.4 / 20.0

The latest pin at SS is ``g_bank[3].u_tail.open_tail[88]`` and the earliest ``g_bank[2].u_context.entry_values[0][65]``
(240.1 ps early, 283.1 ps late). ``scripts/clock_paths.tcl`` on the ECO route's result shows both in branches whose
spread is far above the others': four branches spread by 52 to 68 ps, every other branch by 27 ps at most.

.. code-block:: text

   branch                              pins     min  middle     max  spread
   cg_ctx_2_head_1                      444   283.1   317.2   351.3    68.2
   cg_tail_0_head_2_end                 141   286.9   315.8   344.8    57.9
   cg_tail_2_head_0_end                  70   283.4   315.7   348.1    64.7
   cg_tail_3_head_0_end                 141   303.2   329.3   355.4    52.2

In each, the first net of the tree builder's local tree drives four to eight BUFx16f over about 60 um from one
buffer, with 100 to 155 um of wire on M5 to M7: 29.6 to 40.7 ps from the driver's output to its last load at SS,
and up to 124 ps of slew there, against under 17 ps elsewhere. The routed trim centres each branch on the target
(317.5 ps), so the latest pin of such a branch sits half its spread above it. The trim reported the floor of the
latest pin (349.9 ps) in its own line, so the miss was visible before the route.

The cut resistances made no difference. ``scripts/measure_clocks.tcl`` of commit 62dd1c8, which sets none, read
route-15's ECO result at exactly the figures above at SS, TT and FF. Two extractions of that database in one
session, the first before and the second after ``flow/cut_resistance.tcl``, wrote SPEF files that differ only in
their date line. The cause: the database already holds the cut layers' resistances (V1 to V3 17.2, V4 and V5 11.8,
V6 and V7 8.2, V8 6.3 ohm a cut), because the platform's RC script sets them whenever a stage loads the design,
and the file sets the same values again. OpenRCX writes each via as a resistor of its cut layer's value (the SPEF
of route-16's ECO result holds resistors of 17.2 and 34.4 ohm from the driver pins), so every extraction of the
project (the ECO's, the final timing report's, the clock measurement's and the views') carries the platform's via
resistances, as sign-off's does. An earlier version of this record gave the cause as OpenRCX not reading the cut
layers' resistance with the kit's rules, so that no extraction carried via resistance; that was wrong, and the
clock figures and views of releases 1.2 and 1.3 were measured on the same parasitics as sign-off.

The miss therefore comes from this run's tree, not from the extraction: route-14's trim reported a floor of
320.0 ps for its latest pin, route-15's 349.9 ps.

What follows
------------

``flow/eco_split.tcl`` (commit 02eb15f) splits each such net before the routed trim: a copy of the driver beside
it takes the far half of the loads, the changed nets are routed, and the ECO then trims, repairs and routes as
before. On route-15's base database it split eight nets (every local-tree net with over 20 ps of wire at SS).
Run route-16 is the ECO and sign-off with that stage on route-15's base variant.
