Run route-16: release 1.3
=========================

Route-16 is ``make signoff`` at commit 02eb15f on route-15's clone and build (8 threads, empty HOME, started
16:33). Between c8317bd and 02eb15f only the ECO changed (``flow/eco_split.tcl``, ``flow/eco.tcl`` and the eco
target of ``flow/flow.mk``), so the run began with the files of the clone dated before route-15's results, and
make found synthesis to the base variant's GDS up to date and ran the ECO and every sign-off step. The base
variant is therefore route-15's (runs/route-15.rst).

Sign-off gave **SIGNOFF PASS** with 28 groups, ``scripts/measure_clocks.tcl`` read 336.1 ps of gclk insertion
delay and 78.6 ps of skew at SS against the specification's 350 ps and 80 ps, and every project check passed.
``make signoff`` ended with status 0 after 116 minutes (the ECO 79, sign-off and the project's checks 37).

The local tree split
--------------------

Route-15 missed the gclk limits because four branches behind slow local-tree nets spread by 52 to 68 ps. The
new first session of the ECO (``flow/eco_split.tcl``) gives every clkbuf net with four or more loads and over
20 ps from its driver to its latest load at SS a copy of the driver beside it, which takes the far half of the
loads. It split eight nets on route-15's base database, and the incremental route of the 107 changed nets (two of
them branch wires) ended clean. The ECO then extracted that result and trimmed, repaired and routed it as before.

.. code-block:: text

   [INFO FLW-0971] local tree split: clkbuf_0_clock_cg_tail_3_head_0_end_out, 8 loads, 32.2 ps of wire, 4 loads to clkbuf_0_clock_cg_tail_3_head_0_end_out_copy
   [INFO FLW-0971] local tree split: clkbuf_0_clock_cg_tail_2_head_0_end_out, 4 loads, 40.7 ps of wire, 2 loads to clkbuf_0_clock_cg_tail_2_head_0_end_out_copy
   [INFO FLW-0972] local tree split: 8 nets split
   [INFO FLW-0956] ECO route: 0 violations after 25.666666666666668 min
   [INFO FLW-0961] gclk routed trim: branch middles 284.7 to 362.2 ps before, 304.2 to 321.2 ps after, target 317.5 ps, latest pin 323.0 ps, stage 20.2 ps
   [INFO FLW-0962] routed trim: 7 stages added, 67 removed
   [INFO FLW-0956] ECO route: 0 violations after 30.6 min
   [INFO FLW-0940] round 1, routed: setup 24.0 ps (TNS 0.0 ps), hold 4.5 ps, 0 slew misses
   [INFO FLW-0991] shift at FF, round 1, routed: hold 4.5 ps (TNS 0.0 ps), 0 endpoints under 0

The floor of the latest pin that the trim reports fell from 349.9 ps (route-15) to 323.0 ps. Both routes peaked
at 32.0 GB, and the first repair round found nothing to change.

.. list-table:: Spread of the branches whose nets were split, late arrivals at SS (ps), ``scripts/clock_paths.tcl``
   :header-rows: 1

   * - branch
     - route-15
     - route-16
   * - ``cg_ctx_2_head_1``
     - 68.2
     - 7.9
   * - ``cg_tail_2_head_0_end``
     - 64.7
     - 27.5
   * - ``cg_tail_0_head_2_end``
     - 57.9
     - 33.0
   * - ``cg_tail_3_head_0_end``
     - 52.2
     - 26.9
   * - ``cg_tail_2_head_2_end``
     - 24.9
     - 17.7
   * - ``cg_ctx_0_head_3``
     - 27.0
     - 13.9
   * - ``gclk_free_head_2``
     - 17.8
     - 19.6

Both columns are read on the result of the ECO's first route.

The clocks
----------

.. list-table:: ``scripts/measure_clocks.tcl`` on route-16's ECO result, extracted, 5% derates (ps)
   :header-rows: 1

   * - corner
     - gclk insertion
     - gclk skew
     - gate spread
     - fclk insertion / skew
     - route-15 gclk insertion / skew
   * - SS
     - **336.1**
     - **78.6**
     - 14.2
     - 156.8 / 30.1
     - 355.4 / 100.9
   * - TT
     - 264.8
     - 61.7
     - 9.9
     - 118.9 / 22.0
     - 285.7 / 88.8
   * - FF
     - 226.5
     - 58.2
     - 7.8
     - 98.4 / 20.0
     - 248.5 / 82.4

The latest pin at SS is ``g_bank[3].u_tail.source_tail[127]`` and the earliest ``g_bank[0].u_tail.source_tail[19]``
(243.0 ps early, 287.7 ps late), in the split branch ``cg_tail_0_head_2_end``, whose middle the trim left 13 ps
under its target. The skew at SS is 1.4 ps inside its limit. The worst clock pin slew is 37.4 ps at SS and
26.2 ps at TT, with no pin over 60 ps, and 97.5% of the gclk flops are behind the regional gates.

Sign-off and the project's checks
---------------------------------

``signoff run --record`` on the ECO variant:

.. code-block:: text

   PASS  lock 2 of 2, size 2 of 2, placement 4 of 4, structure 7 of 7, design 14 of 14, bench 17 of 17, grid 7 of 7,
         coverage 3 of 3, crossings 7 of 7, equiv 6 of 6, macros 11 of 11, electrical 13 of 13, parasitics 3 of 3,
         corners 11 of 11, slack 39 of 39, mutants 2 of 2, gatesim 24 of 24, lvs 7 of 7, power 4 of 4, ir 2 of 2,
         exceptions 3 of 3, constrained 19 of 19, clocks 13 of 13, sdc 22 of 22, routing 6 of 6, drc 3 of 3,
         rtl 6 of 6, goals 2 of 2
   figures: synth_cells=87377 cell_area_um2=12717 wire_length_um=6.2372e+05 power_mw=79.934
            setup_slack_ns=0.024025 hold_slack_ns=0.004478 timed_endpoints=62374
   SIGNOFF PASS bergamot_psw: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The static IR drop is 2.23% on VDD and 1.65% on VSS. With ``runs/signoff.csv`` holding this run's figures,
``signoff run --release`` at commit 50aad78 (the sign-off configuration and limits of 02eb15f) on this run's build,
with its own ``--out``, gave SIGNOFF PASS with 29 groups, record 16 of 16.

The timing report gives 90,354 cells, 58.1% utilisation of the L and 5.9% SLVT (gclk setup +24.0 ps, fclk
+113.1 ps at SS). The scan shift simulation passed through all eight chains, and the four-state simulation passed
(6,111 samples, no error). ``make views`` wrote every hand-off view, and ``make views-check`` passed: the LEF and
GDS read back 13 of 13, and the Liberty views of both modes against flat timing 46 of 46 at SS, FF and TT, the
outputs within 2.3 ps for setup and 2.0 ps for hold. ``make image`` drew the README's picture. The trunk plan's
table (doc/trunk_plan_table.rst) is this run's.

After the run, ``make views-case`` at commit 954d8f8 ran by hand on this run's views: every fault case failed as
expected, the min libraries with ``bin_ready``'s late delays at hold by +64.2 ps (functional) and +63.5 ps
(shift). Not run here: the floorplan check, which runs in ``make test``.
The clock figures are read on the same extraction as sign-off's, with the platform's via resistances
(runs/route-15.rst). An earlier version of this record called it an extraction without via resistance; that was
wrong.
