Run route-10: make signoff from a clean clone of commit 85a2354
===============================================================

Route-10 is ``make signoff`` on a clean clone of commit 85a2354 with 12 threads (``FLOW_CORES=12``) and an
empty HOME: the flow from synthesis to GDS with the tree of cts-17 (gates sized by load, the balance stage on
global routes, the calibrated clock wire estimate, leaves sized for 35 ps, no RVT gate), the post-route ECO,
the final report and GDS, ``signoff run --record`` and the project's measurements. It took 161 minutes and
ended with status 2. Its verdict is SIGNOFF FAIL; the causes are below. Its figures are in runs/signoff.csv.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time (12 threads)
     - result
   * - synthesis to detailed placement
     - 15 min
     - 14,851 scan flops, 8 chains
   * - clock tree with the leaf split and the leaf sizes
     - 9.0 min
     - 72 leaf buffers from the split, 1,111 leaves sized, 186 level buffers centred, 3,516 hold buffers
   * - clock balance on global routes (``flow/clock_balance.tcl``)
     - 9.8 min
     - ``4_cts.odb``
   * - global route with repair
     - 14.7 min
     - no overflow, 783.5 mm; 362 buffers in 184 nets for slew, 527 hold buffers
   * - detailed route
     - 37.1 min, 33.9 GB
     - 0 violations after the last pass
   * - final report and GDS of the base variant
     - 5 min
     - ``base/6_final``
   * - ECO repair and routing (the flow of commit 85a2354, before the incremental route)
     - 4 min and 30.6 min
     - 79 nets changed, all 91,278 signal nets routed again, 0 violations
   * - final report and GDS of the ECO variant, sign-off, measurements, views
     - 30 min (from the file times)
     - ``eco/6_final``

The ECO's extraction read the routed base design as:

.. code-block:: text

   [INFO FLW-0940] routed: setup 25.9 ps (TNS 0.0 ps), hold 0.3 ps, 0 slew misses
   [INFO FLW-0943] ECO: 79 nets to route again
   [INFO FLW-0940] after the repair, with the changed nets estimated: setup 25.9 ps (TNS 0.0 ps), hold 3.6 ps, 0 slew misses
   [INFO FLW-0950] ECO route: 79 nets changed, all 91278 signal nets routed again

Sign-off
--------

``signoff run --record`` on the ECO variant: 24 groups pass (among them DRC, LVS, routing, IR drop at 2.23%
and 1.65%, power at 79.8 mW, coverage at 98.6% of lines and 97.6% of branches, mutants at 93.3% and 90.0%),
and three do not:

.. code-block:: text

   slack       hold/func/FF -0.007335 ns, g_bank[0].u_tail.entry_tail[1][92]$_DFFE_PP_/QN to
               g_bank[0].u_tail.u_sram.u_ram/wd_in[92]; 1 of 30938 endpoints
   slack       output_hold/shift/SS -2.2 ps, TT -4.4 ps, FF -5.4 ps, u_axi_writer.axi_wdata[101] to
               axi_wdata[101]; 5, 51 and 118 of 206 endpoints
   electrical  slew/func/SS 14 pins over, TT 21, FF 33; worst _121346_/C 0.3278 ns at SS (at most 0.32)
   clocks      slew/func/TT 92.821 ps (at most 60), g_bank[0].u_tail.source_tail[63]$_DFFE_PP_/CLK; 2 pins

Setup passes at +7.2 ps (SS). The same three groups were then run on the base variant of this run (``signoff
run --only clocks,slack,electrical -D variant=base``): electrical passes there, hold at FF passes, the shift
output hold misses the same way (-5.35 ps at FF on 116 ports) and the clock slew is the same (92.2 ps at TT on
the same 2 pins). So:

- the signal slew misses and the hold miss at FF came from the ECO's whole re-route, which re-laid every net
  after the repair had been sized on the old wires (the ECO's own estimate before routing: 0 slew misses,
  hold +3.6 ps);
- the shift output hold miss is in the base design: in shift mode every output is timed against scan_clk at
  the register of mean arrival, which sits on the gclk trees, while the AXI outputs are launched from fclk
  registers about 50 ps earlier; the flow's constraints gave these ports only their fclk budgets, so no stage
  repaired hold against the shift budgets (plain OpenSTA on the flow's view reads +0.8 ps at FF on this port
  with the shift budgets added, sign-off -5.4 ps);
- the clock slew miss is a leaf of tail bank 0 whose five registers stand on both sides of the SRAM (19 um
  across, within the 20 um leaf span): its BUFx8 stands east of the SRAM, and the wire to the two west
  registers goes round it (3.4 kOhm in the TT SPEF).

Commit 02a1f47 answers each: the shift budgets are added to the functional ports in the flow's constraints,
a leaf whose registers stand on both sides of a macro is split (7 such leaves on this database), and the ECO
routes only its changed nets, with a second pass over the nets of any violation that remains.

Clock tree
----------

``scripts/measure_clocks.tcl`` on the ECO variant's routed database (extracted, 5% derates):

.. code-block:: text

   corner clock  parasitics   sinks   insertion_ps    skew_ps   spread_ps gated_pct
   SS     gclk   extracted    14288          400.9      117.7        11.2      97.5 over the design target
   SS     fclk   extracted      579          163.9       34.2           -         -
   TT     gclk   extracted    14288          321.4      105.8         8.4      97.5 over the design target
   TT     fclk   extracted      579          123.1       24.2           -         -
   FF     gclk   extracted    14288          277.7       98.8         7.0      97.5 over the design target
   FF     fclk   extracted      579          101.3       18.9           -         -
   ENDS SS gclk latest g_bank[0].u_tail.entry_tail[0][29]$_DFFE_PP_/CLK 400.9, earliest
        g_bank[0].u_tail.open_tail[90]$_DFFE_PP_/CLK 267.1 early (315.9 late), common path 16.2
   SLEW TT gclk worst 92.8 ps at g_bank[0].u_tail.source_tail[63]$_DFFE_PP_/CLK, 2 of 14288 clock pins over 60 ps

The regional gate output spread is met (11.2 ps at SS against 30 ps; route-9: 30.2 ps): the gates sized for
their loads leave the gate row's feed. Insertion delay and skew still miss, and both the latest and the earliest
register are in tail bank 0, the local trees in the crowded corner between the tail SRAMs and the FIFO's
register files.

Other figures of the run
------------------------

- ``flow/report_timing.tcl`` (``REPORT_STAGE=final``): 89,782 cells, 6.5% SLVT, 57.9% of the L.
- ``make scan``: 9 of 9 passed on the ECO database, 14,851 flops in 8 chains.
- ``make fourstate``: passed.
- ``make views`` and ``make views-check``: the views were written; the Liberty check's hold rows at the
  outputs stay as in views-route-9.
