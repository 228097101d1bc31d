Run route-9: make signoff from a clean clone
============================================

Route-9 is ``make signoff`` on a clean clone of commit bfadf41, with an empty HOME and 8 threads: the flow from
synthesis to GDS, the post-route ECO with its routing session, the final report and GDS of the ECO's variant,
``signoff run --record``, the clock measurement, the timing report, the scan shift and four-state simulations
and the hand-off views. Its tree is cts-11's (leaves split to 20 um, leaf buffers at the centre of their
registers, commit 052b6d5); the rest of the flow is route-8's. Other runs shared the machine while it ran.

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
   * - clock tree
     - 7.5 min
     - 78 leaf buffers from the split, 127 trim stages
   * - global route with repair
     - 13.6 min
     - no overflow, 780.0 mm; 358 buffers in 178 nets for slew, 487 hold buffers
   * - detailed route
     - 48.6 min, 32.3 GB
     - 0 violations after the last pass
   * - fill, final report, GDS
     - 6 min
     - base variant ``6_final``
   * - ECO repair (``flow/eco.tcl``)
     - about 5 min
     - see below
   * - ECO routing (``flow/eco_route.tcl``)
     - 45.6 min, 32.0 GB
     - 0 violations after the last pass
   * - final report and GDS of the ECO variant
     - 5 min
     - ``eco/6_final``

The ECO's own extraction read the routed base design as:

.. code-block:: text

   [INFO FLW-0940] routed: setup 28.6 ps (TNS 0.0 ps), hold 2.2 ps, 0 slew misses
   [INFO RSZ-0034] Found 9 slew violations.
   [INFO RSZ-0038] Inserted 8 buffers in 9 nets.
   [INFO RSZ-0046] Found 2 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1 hold buffers.
   [INFO FLW-0943] ECO: 65 nets to route again
   [INFO FLW-0950] ECO route: 65 nets changed, all 90830 signal nets routed again

With the 3 ps hold margin and the 5% slew margin it found 9 slews within 5% of the limit and 2 endpoints within
3 ps of hold, and the 65 changed nets sent every signal net through detailed routing again.

Clock tree
----------

``scripts/measure_clocks.tcl`` on the base variant's routed database (extracted, 5% derates):

.. code-block:: text

   corner clock  parasitics   sinks   insertion_ps    skew_ps   spread_ps gated_pct
   SS     gclk   extracted    14288          390.7      130.4        28.9      97.5 over the design target
   SS     fclk   extracted      579          170.2       40.3           -         -
   TT     gclk   extracted    14288          312.9      112.5        19.0      97.5 over the design target
   FF     gclk   extracted    14288          272.2      104.7        13.8      97.5 over the design target
   SLEW TT gclk worst 77.8 ps at g_bank[1].u_tail.u_sram.u_ram/clk, 12 of 14288 clock pins over 60 ps
   SLEW TT fclk worst 76.7 ps at u_async_fifo.u_data_lo.u_rf/rclk, 2 of 579 clock pins over 60 ps

The leaf split holds once routed: 14 clock pins over 60 ps at TT against 149 on route-8, and the slow ones are
now macro clock pins at the end of their own branches (the SRAMs of the tail banks and a FIFO register file),
whose end buffers the trim sizes from BUFx2 to BUFx8. Insertion delay and skew did not improve (route-8: 389.9
ps and 125.8 ps at SS).

Sign-off
--------

``signoff run --record`` on the ECO variant's ``6_final`` (runs/signoff.csv):

.. code-block:: text

   SIGNOFF OPEN bergamot_psw (not signed off): 26 passed; open: clocks
   fail slew/func/TT: 68.452 ps (at most 60), g_bank[0].u_tail.source_tail[63]$_DFFE_PP_/CLK; 2 of 14855 pins over
   figures: setup_slack_ns=0.022148 hold_slack_ns=0.003006 cell_area_um2=12742 wire_length_um=6.0966e+05

Every group but clocks passes: setup (+22.1 ps) and hold (+3.0 ps) in both modes at SS, TT and FF, signal slew,
capacitance and fanout, routing, DRC, LVS, the grid, static IR drop (2.23% on VDD, 1.65% on VSS), crossings,
equivalence, the bench on the netlists, mutants and coverage. The clock check is open under its pending row:
clock slew at TT is over 60 ps on 2 pins of tail bank 0's local tree (68.5 ps), against 139 pins in route-8.

.. list-table::
   :header-rows: 1

   * - item
     - route-8 (base, no ECO)
     - route-9 (after the ECO)
   * - sign-off groups passed
     - 23
     - 26
   * - setup, worst
     - +28.0 ps
     - +22.1 ps
   * - hold, worst
     - -0.25 ps at FF
     - +3.0 ps
   * - clock slew at TT
     - 139 pins, worst 161.7 ps
     - 2 pins, worst 68.5 ps
   * - gclk insertion / skew at SS, extracted
     - 389.9 / 125.8 ps
     - 391.8 / 130.5 ps
   * - gate output spread at SS
     - 28.7 ps
     - 30.2 ps

The project's scripts on the ECO variant: ``scripts/measure_clocks.tcl`` gave 391.8 ps of insertion delay and
130.5 ps of skew at SS (112.7 ps at TT, 105.1 ps at FF), fclk 170.0 ps and 40.2 ps, and a gate output spread of
30.2 ps at SS, 0.2 ps over its 30 ps limit (28.9 ps on the base variant, before the ECO routed every net
again); 97.5% of the gclk registers are gated. ``flow/report_timing.tcl`` gave 89,334 cells, 58.2% utilisation of
the L and 6.4% SLVT. Its own slack summary, without the derates, reads hold -37.4 ps on 8 gclk endpoints at SS
where sign-off's hold passes at every corner; that difference has not been looked into. The scan shift
simulation passed all eight chains, 14,851 of 14,851 flops (288 s).

make signoff
------------

The whole command ran from 02:43 to 05:51 (3 hours 8 minutes, beside other runs on the machine) and ended
with status 2, because the clock measurement, one of its steps, reports five misses:

.. code-block:: text

   MISS SS gate outputs spread 30.2 ps, limit 30.0
   MISS SS gclk insertion 391.8 ps, limit 350.0
   MISS SS gclk skew 130.5 ps, limit 80.0
   MISS TT gclk skew 112.7 ps, limit 80.0
   MISS FF gclk skew 105.1 ps, limit 80.0
   make: *** [flow/flow.mk:98: signoff] Error 2

Every other step passed: ``signoff run`` (SIGNOFF OPEN, above), the timing report in both modes, the scan
shift simulation (``scan: 9 passed, 0 failed``), the four-state simulation (``fourstate PASS: 6111 samples``)
and ``make views``, which wrote the GDS, LEF, both netlists, the constraints of both modes, and Liberty and
SPEF at the slow, fast and typical corners, one corner a session. The Liberty sessions reported ``Found 24
unannotated drivers``; which drivers these are was not looked into. The views were not read back by any
check here.
