Run route-12: the release 1.1 candidate
=======================================

Route-12 is one uninterrupted ``make signoff`` on a clean clone of commit 67997a0 with 8 threads and an empty HOME
(started 07:01, sign-off step at 09:45, views and picture after it). The flow up to the base variant's GDS is
release 1.0's, and its stages logged route-11's figures (118 trunk cells, 243 trim stages, 3,523 hold buffers
after the tree, gclk branch middles 364.7 to 389.2 ps at SS on the global route, 784.0 mm without overflow,
0 routing violations), and the ECO's first timing read of the routed base equals route-11's (setup +24.4 ps,
hold +5.6 ps). The ECO is the new one: the routed trim that keeps every first stage, then repair rounds on each
routed result (doc/clocking.rst, Trim on the routed wires).

Sign-off gave **SIGNOFF FAIL**, on two groups with one cause: the 15 trim stages that the ECO added had no supply
nets, because ``global_connect`` in the ECO route skips held cells. Commit 23a8818 connects them in the ECO. Every
timing group passed, and the gclk skew met its limit at SS, TT and FF for the first time on a whole run.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time (8 threads)
     - result
   * - synthesis to detailed placement
     - 12 min
     - 14,851 scan flops, 8 chains
   * - clock tree and balance on global routes
     - 19 min
     - as route-11: 243 trim stages, 3,523 hold buffers, branch middles 364.7 to 389.2 ps
   * - global route with repair
     - 14 min
     - no overflow, 784.0 mm, 695 hold buffers
   * - detailed route, fill, final report
     - 44 min
     - 0 violations, 35.1 min and 32.0 GB in the router
   * - ECO: extraction, routed trim and repair
     - 5 min
     - target 366.8 ps, 15 stages in, 7 out; 9 slew and 13 hold buffers; 306 nets, one branch wire
   * - ECO route
     - 32 min
     - 361 nets among 91,156 kept, 0 violations after 31.3 min (31.1 GB)
   * - repair round 1 and its route
     - 29 min
     - hold -2.4 ps at FF on the routed wires (``scan_in[4]`` to ``u_burst_builder.open_addr[33]``); 1 slew and 1
       hold buffer; 16 nets among 91,503 kept, 0 violations after 24.2 min
   * - repair round 2
     - 4 min
     - setup +3.3 ps, hold +5.9 ps, nothing to change
   * - final report, GDS, sign-off and the project's checks
     - about 45 min
     - below

.. code-block:: text

   [INFO FLW-0961] gclk routed trim: branch middles 326.8 to 386.0 ps before, 341.8 to 368.5 ps after, target 366.8 ps, latest pin 374.7 ps, stage 20.3 ps
   [INFO FLW-0964] ECO: 1 branch wires to route again: clock_cg_tail_3_head_3_end_out
   [INFO FLW-0956] ECO route: 0 violations after 31.25 min
   [INFO FLW-0940] round 1, routed: setup 3.3 ps (TNS 0.0 ps), hold -2.4 ps, 0 slew misses
   [INFO FLW-0956] ECO route: 0 violations after 24.233333333333334 min
   [INFO FLW-0940] round 2, routed: setup 3.3 ps (TNS 0.0 ps), hold 5.9 ps, 0 slew misses
   [INFO FLW-0943] ECO: 0 nets to route again

Sign-off
--------

``signoff run --record`` on the ECO variant: 26 groups passed, ``grid`` and ``ir`` failed.

.. code-block:: text

   FAIL  grid         6 of 7 items passed
         fail pins: 30 supply pins are on no net of their kind (global_connect ties cells that were added late):
              clock_gclk_free_head_1_rtrim_0/VDD, clock_gclk_free_head_1_rtrim_0/VSS, ...
   ERROR ir           0 of 1 items passed
         error run: the current of clock_gclk_free_head_1_rtrim_0, clock_cg_wr_head_0_end_rtrim_0,
              clock_cg_wr_head_2_rtrim_0 and 12 more cannot be counted, since their supply pins are on no supply net
   PASS  slack 39 of 39, clocks 13 of 13, electrical 13 of 13, drc 3 of 3, lvs 7 of 7, routing 6 of 6, power 4 of 4
   figures: setup_slack_ns=0.003253 hold_slack_ns=0.003144 power_mw=79.904 cell_area_um2=12664 wire_length_um=6.1391e+05
   SIGNOFF FAIL bergamot_psw (not signed off): 26 passed; failed: grid, ir

The stages' cells sit in the rows, so their supply pins touch the rails, and LVS, which traces metal to the cells'
pins, passed; only the netlist lacks the 30 connections. As a check of the fix, the supply step of commit 23a8818
was applied to a copy of route-12's final database (``global_connect`` with the 15 stages let go, nothing else
changed), and ``signoff run --only grid,ir,power`` on it passed: grid 7 of 7, ir 2 of 2 (2.23% on VDD and 1.65% on VSS
against 3%, as on route-11), power 4 of 4 (79.904 mW). The ECO of 23a8818 was also run through its
first session on a copy of route-12's base database: the same trim and repair (306 nets, one branch wire), and no
cell with an open supply pin. Neither is a ``make signoff`` of 23a8818; that run is the release's.

``runs/signoff.csv`` keeps route-11's figures, the last SIGNOFF PASS; route-12's are above.

The project's checks
--------------------

.. list-table:: ``scripts/measure_clocks.tcl`` on route-12's ECO result, extracted, 5% derates (ps)
   :header-rows: 1

   * - corner
     - gclk insertion
     - gclk skew
     - gate spread
     - fclk insertion / skew
     - route-11 gclk insertion / skew
   * - SS
     - **376.4**
     - 68.6
     - 13.4
     - 163.9 / 29.9
     - 402.1 / 114.2
   * - TT
     - 300.2
     - 63.9
     - 9.3
     - 123.8 / 23.2
     - 85.6 skew
   * - FF
     - 259.0
     - 62.4
     - 7.2
     - 103.8 / 21.4
     - 74.7 skew

The worst clock pin slew is 35.6 ps at SS and 27.3 ps at TT, with no pin over 60 ps, and 97.5% of the gclk flops
are behind the regional gates. The gclk insertion delay at SS misses by 26.4 ps, so ``make signoff-clocks`` failed
as designed (``MISS SS gclk insertion 376.4 ps, limit 350.0``). The scan shift simulation passed through all eight
chains (14,851 flops) and the four-state simulation passed (6,111 samples, no error). The timing report gives
90,023 cells, 58.0% utilisation of the L and 6.6% SLVT.

``make views`` wrote every hand-off view, with a min library beside each of the six timing models, and ``make
views-check`` passed: the LEF and GDS read back 13 of 13, and the functional views against flat timing 46 of 46 at
SS and 46 of 46 at FF, the outputs within 2.8 ps for setup (max library) and 2.6 ps for hold (min library).
``make image`` drew the README's picture. ``make signoff`` ended with status 2, from ``signoff-run`` and
``signoff-clocks`` above; every other step passed.
