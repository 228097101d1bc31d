Run route-11: release 1.0
=========================

Route-11 is ``make signoff`` on a clean clone of commit 02a1f47 with 8 threads and an empty HOME, continued on
the same clone at the commits that fixed what stopped it. The three changes of 02a1f47 answer route-10's misses:
the shift budgets on the functional ports in the flow's constraints, the leaf split across macros, and the ECO's
incremental route with a second pass.

- The flow ran from synthesis to the base variant's GDS (115 minutes; eco-6 shared the machine for the first
  80). The ECO's repair session then stopped with ``[ERROR ORD-2018] Pin is not ITerm or BTerm or modITerm`` in
  OpenSTA's arrival search: it read the project's constraints over the base variant's written copy, and the new
  shift budgets there, tied to reference registers, lost their clock when ``scan_clk`` was defined again. A
  session that reads the routed database and the written constraints and then the project's constraints
  repeats the crash; one without the written copy does not. Commit c66cd4e loads the database without them.
- ``make signoff`` at c66cd4e on the same clone found every flow stage up to date (``Nothing to be done`` for
  synth to route; none of their inputs differ from 02a1f47) and ran the ECO, its final report and GDS, and every
  sign-off step, in 69 minutes. ``make signoff-clocks`` stopped with status 127: the run name that it passes
  held a space. Commit 6fc2220 quotes it, and the step was run again on the same database.
- ``signoff run`` reported the clock slew row of ``signoff/pending`` as stale (``nothing fails under the pending
  row``). Commit 3b68366 removes it and the gate spread row, and ``make signoff-run`` at 3b68366 on the same
  database gave SIGNOFF PASS. Its figures are in runs/signoff.csv.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time (8 threads)
     - result
   * - synthesis to detailed placement
     - 13 min
     - 14,851 scan flops, 8 chains
   * - clock tree
     - 10.6 min
     - 85 leaf buffers from the split (72 in route-10), 1,117 leaves sized, 243 trim stages, 3,523 hold buffers
   * - clock balance on global routes
     - 13.7 min
     - 299 stages on the global routes, gclk branch middles 364.6 to 386.5 ps at SS
   * - global route with repair
     - 20.8 min
     - no overflow, 784.0 mm; 363 buffers in 184 nets for slew, 695 hold buffers (527 in route-10)
   * - detailed route
     - 51.5 min, 32.3 GB
     - 25,900 violations after the first pass, 0 after the last
   * - ECO repair
     - about 5 min
     - 9 slew buffers in 8 nets, no hold repair, 42 nets to route
   * - ECO incremental route
     - 28.9 min
     - 0 violations; the second pass was not needed
   * - final report, GDS, sign-off and the project's checks
     - 35 min
     - see below

.. code-block:: text

   [INFO FLW-0940] routed: setup 24.4 ps (TNS 0.0 ps), hold 5.6 ps, 6 slew misses
   [INFO FLW-0943] ECO: 42 nets to route again
   [INFO FLW-0940] after the repair, with the changed nets estimated: setup 24.4 ps (TNS 0.0 ps), hold 5.6 ps, 0 slew misses
   [INFO FLW-0954] ECO route: 42 changed nets routed, 91454 nets keep their wires
   [INFO FLW-0956] ECO route: 0 violations after 28.85 min

Sign-off
--------

``signoff run --record`` on the ECO variant: SIGNOFF PASS, 27 groups passed, none open.

.. list-table::
   :header-rows: 1

   * - item
     - route-10
     - route-11
   * - setup, func, SS
     - +7.2 ps
     - +25.3 ps
   * - hold, worst (FF)
     - -7.3 ps
     - +5.0 ps (shift output hold) and +5.6 ps (func)
   * - output hold, shift, FF
     - -5.4 ps, 118 ports
     - +5.0 ps
   * - signal slew
     - 14 to 33 pins over 320 ps
     - 0 pins over, worst 263 ps at TT
   * - clock slew at TT
     - 92.8 ps, 2 pins over 60 ps
     - 27.3 ps, 0 pins over
   * - detailed routing, DRC
     - 0, 0
     - 0, 0
   * - IR drop VDD / VSS
     - 2.23% / 1.65%
     - 2.23% / 1.65%
   * - power on the workload (TT)
     - 79.8 mW
     - 79.9 mW

Clock tree
----------

``scripts/measure_clocks.tcl`` on the ECO variant's routed database (extracted, 5% derates):

.. code-block:: text

   corner clock  parasitics   sinks   insertion_ps    skew_ps   spread_ps gated_pct
   SS     gclk   extracted    14288          402.1      114.2        13.4      97.5 over the design target
   SS     fclk   extracted      579          163.9       29.9           -         -
   TT     gclk   extracted    14288          311.2       85.6         9.3      97.5 over the design target
   TT     fclk   extracted      579          123.8       23.2           -         -
   FF     gclk   extracted    14288          262.0       74.7         7.2      97.5 over the design target
   FF     fclk   extracted      579          103.8       21.4           -         -
   ENDS SS gclk latest g_bank[0].u_tail.source_tail[106]$_DFFE_PP_/CLK 402.1, earliest
        g_bank[3].u_tail.source_tail[36]$_DFFE_PP_/CLK 271.6 early (319.7 late), common path 16.4
   SLEW SS gclk worst 35.6 ps at g_bank[3].u_tail.source_tail[27]$_DFFE_PP_/CLK, 0 of 14288 clock pins over 60 ps
   MISS SS gclk insertion 402.1 ps, limit 350.0
   MISS SS gclk skew 114.2 ps, limit 80.0
   MISS TT gclk skew 85.6 ps, limit 80.0

The leaf split across macros removed every slow clock pin: the worst is 35.6 ps at SS, where route-10 had
98.7 ps. Skew improved at TT (105.8 to 85.6 ps) and FF (98.8 to 74.7 ps, now met), and the gate spread is
13.4 ps. Insertion delay at SS (402.1 ps) and skew at SS and TT still miss. The latest register is in tail bank
0 and the earliest in tail bank 3, both in the tail trees, whose branches run from the gate column over the
tail SRAMs (doc/images/routed.png). These two rows stay in ``signoff/pending`` after the three trunk attempts
of cts-12 to cts-17.

Other checks of the run
-----------------------

- ``flow/report_timing.tcl``: 90,000 cells, 6.6% SLVT, 58.0% of the L; ``func`` gclk +25.3 / +18.9 ps and fclk
  +133.8 / +37.9 ps at SS. Its ``shift`` hold of -38.6 ps on 8 endpoints reads the kit's clock gate arcs without
  their conditions and is not a sign-off figure (runs/hold-compare.rst).
- ``make scan``: 9 of 9 passed, 14,851 flops on the chains.
- ``make fourstate``: passed, 6,111 samples, 0 errors.
- ``make views``: every file written. ``make views-check``: LEF and GDS read back 13 of 13. The Liberty check
  passed 33 of 46 items and failed hold at all 13 outputs, 14.9 to 95.7 ps better through the model than flat
  (``bin_ready`` worst), the pending row ``views_liberty_hold``.
- Not run on this database: the second pass of the ECO route (not needed here; on eco-6 it started and the
  session was killed for memory when route-11's detailed route began beside it, so the pass has been tried only
  for its guide copy).
