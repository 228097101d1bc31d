Run route-13: release 1.1
=========================

Route-13 is one uninterrupted ``make signoff`` on a clean clone of commit 1acc7af with 8 threads and an empty HOME
(started 12:48, sign-off step at 15:49, views and picture after it). By default that commit builds route-12's
flow, with the ECO's supply fix of 23a8818: the routed trim that keeps every first stage and the repair rounds
on each routed result. The trunk wires along their lines stay behind ``CLOCK_LINES=1`` and the far branch tree
behind ``CLOCK_TREE_FAR_BRANCHES=1``, both off.

Sign-off gave **SIGNOFF PASS** with 28 groups. The gclk insertion delay at SS still misses the specification's
350 ps (376.4 ps), and stands in ``signoff/pending``; every other target is met.

A first run of the same kind, on commit 456d02d, was lost: the kernel's out-of-memory killer ended its detailed
route at 37 minutes (32.4 GB), while sessions of the lines-1 attempt (runs/clock-1.1.rst) ran beside it. The
release was started again from a fresh clone, and no router of another run overlapped its routers after that.
Commit 1acc7af differs from 456d02d by the clock lines (off by default), a shared trunk-net test in the ECO's
scripts and the trunk wires kept by the ECO's fallback route, which this run did not need.

Stages
------

Other runs shared the machine, so the times are longer than route-12's.

.. list-table::
   :header-rows: 1

   * - stage
     - time (8 threads)
     - result
   * - synthesis to detailed placement
     - 13 min
     - 14,851 scan flops, 8 chains
   * - clock tree and balance on global routes
     - 20 min
     - as route-11 and route-12: 118 trunk cells, 3,523 hold buffers, branch middles 364.6 to 386.5 ps
   * - global route with repair
     - 18 min
     - no overflow, 695 hold buffers
   * - detailed route, fill, final report
     - 49 min
     - 0 violations, 39.2 min and 31.8 GB in the router
   * - ECO: extraction, routed trim and repair
     - 6 min
     - target 366.8 ps, 15 stages in, 7 out; 13 hold buffers; 306 nets, one branch wire
   * - ECO route
     - 35 min
     - 361 nets among 91,156 kept, 0 violations after 34.9 min (31.2 GB)
   * - repair round 1 and its route
     - 30 min
     - hold -2.4 ps at FF on the routed wires (``scan_in[4]`` to ``u_burst_builder.open_addr[33]``); 1 slew and 1
       hold buffer; 16 nets among 91,503 kept, 0 violations after 25.1 min
   * - repair round 2
     - 5 min
     - setup +3.3 ps, hold +5.9 ps, nothing to change
   * - final report, GDS, sign-off and the project's checks
     - 45 min
     - below

.. code-block:: text

   [INFO FLW-0961] gclk routed trim: branch middles 326.8 to 386.0 ps before, 341.8 to 368.5 ps after, target 366.8 ps, latest pin 374.7 ps, stage 20.3 ps
   [INFO FLW-0962] routed trim: 15 stages added, 7 removed
   [INFO FLW-0964] ECO: 1 branch wires to route again: clock_cg_tail_3_head_3_end_out
   [INFO FLW-0956] ECO route: 0 violations after 34.88333333333333 min
   [INFO FLW-0940] round 1, routed: setup 3.3 ps (TNS 0.0 ps), hold -2.4 ps, 0 slew misses
   [INFO FLW-0956] ECO route: 0 violations after 25.083333333333332 min
   [INFO FLW-0940] round 2, after the repair, with the changed nets estimated: setup 3.3 ps (TNS 0.0 ps), hold 5.9 ps, 0 slew misses

Each stage logged route-12's figures. The sign-off figures differ from route-12's only where route-12 could not
count the 15 new trim stages.

Sign-off
--------

``signoff run --record`` on the ECO variant (1,042 s):

.. code-block:: text

   PASS  lock 2 of 2, placement 4 of 4, size 2 of 2, structure 7 of 7, bench 17 of 17, grid 7 of 7, design 14 of 14,
         crossings 7 of 7, coverage 3 of 3, equiv 6 of 6, macros 11 of 11, parasitics 3 of 3, electrical 13 of 13,
         slack 39 of 39, corners 11 of 11, mutants 2 of 2, gatesim 24 of 24, lvs 7 of 7, power 4 of 4, ir 2 of 2,
         exceptions 3 of 3, clocks 13 of 13, constrained 19 of 19, sdc 22 of 22, drc 3 of 3, routing 6 of 6,
         rtl 6 of 6, goals 2 of 2
   figures: bench_records_per_lane_cycle=1.0003 synth_cells=87534 die_area_um2=52447 core_area_um2=51436
            cell_area_um2=12664 wire_length_um=6.1391e+05 power_mw=79.904 period_ns=1.111 setup_slack_ns=0.003253
            hold_slack_ns=0.003144 timed_endpoints=62374 exceptions=12 excepted_endpoints=202 max_delays_ns=2.539
   SIGNOFF PASS bergamot_psw: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The static IR drop is 2.23% on VDD and 1.65% on VSS (``ir/VDD.log``, ``ir/VSS.log``), against 3%.
``runs/signoff.csv`` now holds this run's figures (written by ``--record``).

The project's checks
--------------------

.. list-table:: ``scripts/measure_clocks.tcl`` on route-13's ECO result, extracted, 5% derates (ps)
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
as designed (``MISS SS gclk insertion 376.4 ps, limit 350.0``); the trunk plan's table
(doc/trunk_plan_table.rst) is that step's output. The scan shift simulation passed through all eight chains
(14,851 flops, ``scan: 9 passed, 0 failed``) and the four-state simulation passed (6,111 samples, no error). The
timing report gives 90,023 cells, 58.0% utilisation of the L and 6.6% SLVT.

``make views`` wrote every hand-off view, with a min library beside each of the six timing models, and ``make
views-check`` passed: the LEF and GDS read back 13 of 13, and the functional views against flat timing 46 of 46 at
SS and 46 of 46 at FF, the outputs within 2.8 ps for setup (max library) and 2.6 ps for hold (min library).
``make image`` drew the README's picture (doc/images/routed.png). ``make signoff`` ended with status 2 after
221 minutes, from ``signoff-clocks`` alone; every other step passed.

The floorplan check is not part of ``make signoff``; it runs in ``make test``, which passed on a clean clone of
commit 428cbe6 with an empty HOME (``check_floorplan: 16 passed, 0 failed``, ``make test: 10 passed, 0 failed``,
18 minutes). That commit changes only ``flow/clock_lines.tcl``, which runs after the global route with
``CLOCK_LINES=1``, and documents, so its flow up to placement is 1acc7af's. Not run in this run: the shift and TT
pairs of the min Liberty libraries against flat timing.
