Run route-7: repeated branches, a setup margin at global route, and the whole sign-off
===================================================================================

Route-7 is the second run of the flow from synthesis to the finished GDS in one pass, on a clean clone with 8
threads. Synthesis to placement ran at commit ec7df10, the tree step at commit 6fb0e7d and global route on at
commit a23eb30. The placed database is the same at the later commits: CI's run of commit b041455 gave the same
floorplan and placement databases (sha1 1a5de2c... and a8727ce... in the flow's log). Commit a23eb30 set the
setup margin in the flow's configuration, where only global route's repair used it in this run; commit ca4fda5
moved it into the global route hook, so that the tree step repairs without one, as here. Against route-6 it has:

* gclk register branches longer than 100 um get BUFx16f repeaters along the line to their centroid (29
  branches), and so do macro branches;
* register heads are BUFx10, and the trim sizes heads and last repeaters from BUFx6f to BUFx16f (route-6: down
  to BUFx4, on branches of up to 200 um);
* the local trees use BUFx8 to BUFx16f (no BUFx4);
* global route's repair keeps 30 ps of setup margin;
* the 0.544 um M8 straps and the held buffer before every scan output, both first run through the flow here.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time (8 threads)
     - result
   * - synthesis, floorplan
     - 5.0 and 2.3 min
     - the same RTL as route-6
   * - global placement, with the scan stitch
     - 14.9 min
     - 8 chains
   * - detailed placement with setup repair
     - 6.2 min
     -
   * - clock tree with the trunk, trim and repair (run cts-7)
     - 12.8 min
     - 29 branch repeaters, 129 trim stages, 3,211 hold buffers
   * - global route with repair
     - 28.5 min
     - no overflow, 782.6 mm; setup +30.3 ps on global-route parasitics with the 30 ps margin, 533 hold buffers
   * - detailed route
     - 121.8 min, 32.0 GB
     - 26,806 violations after the first pass, 2 after the 64th and last
   * - fill, final report, GDS
     - 10.6 min
     - ``6_final.odb``, ``6_final.gds``

The global placement ran beside a CI run for part of its time. The two violations that detailed routing left
are M2 spacing between net ``_043948_`` and the context SRAM of bank 2 (at 128.399 153.315 um and 128.399
160.029 um); sign-off's routing check reports the same two.

Clock tree
----------

``scripts/measure_clocks.tcl`` on the tree (placement parasitics, run cts-7) and on the routed database
(extracted):

.. list-table::
   :header-rows: 1

   * - database
     - corner
     - gclk insertion (ps)
     - gclk skew (ps)
     - fclk insertion (ps)
     - fclk skew (ps)
     - gate spread (ps)
   * - ``4_cts.odb``
     - SS
     - 342.2
     - 71.4
     - 173.2
     - 38.9
     - 29.8
   * - ``4_cts.odb``
     - TT
     - 262.7
     - 54.4
     - 128.3
     - 27.2
     - 20.3
   * - ``4_cts.odb``
     - FF
     - 221.1
     - 48.2
     - 108.3
     - 27.6
     - 15.4
   * - ``6_final.odb``
     - SS
     - 389.3
     - 124.2
     - 170.4
     - 40.5
     - 28.8
   * - ``6_final.odb``
     - TT
     - 310.8
     - 105.7
     - 122.0
     - 23.0
     - 19.5
   * - ``6_final.odb``
     - FF
     - 268.5
     - 96.3
     - 102.5
     - 21.9
     - 14.6

97.5% of the gclk registers sit behind a regional gate. On the tree every clock limit is met at every corner
(route-6's tree: 368.3 ps and 103.2 ps at SS). Routed, gclk misses its insertion delay at SS and its skew at
every corner, by less than route-6 (417.7 ps and 145.2 ps at SS). The trim reported ``gclk branch middles at
311.8 to 338.4 ps against 322.7 ps at SS`` (no derate; route-6: 297.4 to 359.9 ps).

The branch probe on the routed database (SS, 5% derates; arrival at the head or last repeater's output, at its
first load and at the sinks) shows where the routed tree loses its balance:

.. code-block:: text

   branch                       buffer    Y     first load   sinks (min / max)
   clock_cg_tail_0_head_4_end   BUFx16f   208.7   226.5       342.4 / 389.3
   clock_cg_ctx_2_head_1        BUFx10    169.2   179.5       330.7 / 382.5
   clock_cg_tail_1_head_5_end   BUFx16f   241.8   279.3       372.1 / 376.1
   clock_cg_lane_0_head_2       BUFx8     179.0   183.3       308.0 / 353.3

The branches themselves now arrive within about 40 ps of one another, but two things remain. The local trees
that the tool builds below the branch ends spread 45 to 52 ps once routed (tail 0's part of 141 sinks, the
context part of 444 sinks, a lane part of 164 sinks), against about 10 ps on the estimate, as in route-6's
context trees. And a routed branch wire is still slower than its estimate: the last 87 um of tail 1's fifth
branch take 37 ps behind a BUFx16f. Both point at the clock nets' routed wires (the global router lays them
partly on M2 to M4, at the default width, since the wide rule is taken off before global routing), not at the
trunk's structure.

Sign-off
--------

``signoff run`` on ``6_final`` with ``-D variant=base``, recorded in ``runs/signoff.csv``. Setup now passes in
every mode and corner, and the port buffer check passes (the held scan output buffers). Failed items:

.. code-block:: text

   fail slew/func/SS: 68 pins over; worst _104532_/A1 0.3597 ns (at most 0.32)
   fail slew/func/TT: 17 pins over; fail slew/func/FF: 47 pins over (the same in shift)
   fail hold/shift/FF: -0.005466 ns (at least 0), u_async_fifo.resp_count_gray[5]$_DFFE_PP_/QN to
        u_async_fifo.u_sync_resp_count.stage0[5]$_DFF_P_/D; 9 of 30979 endpoints miss, by 0.02052 ns in all
   clocks slew/func/TT: 158.98 ps (at most 60), g_lane[0].u_lane.previous5[23]$_SDFF_PN0_/CLK; 139 of 14855 pins
   routing rules/Metal_Spacing/M2: 2, net _043948_ and the context SRAM of bank 2

DRC passes with the 0.544 um M8 straps: M6.W.2 and V7.M7.EN.1 (460 and 110 in route-6) have no marker, so
their pending rows are gone, and so are those of setup at SS and of the port buffers. Static IR drop is 2.23%
on VDD and 1.65% on VSS (limit 3%). 23 groups passed; routing, drc (its two stale pending rows only), slack and
electrical failed, and clocks is open under its pending row.

The project's own scripts on the routed database: the scan shift simulation passed all eight chains, 14,851 of
14,851 flops (500 s); ``flow/report_timing.tcl`` (``REPORT_STAGE=final``) gave 88,830 cells, 58.0% utilisation
of the L and 6.3% SLVT.

Post-route ECO
--------------

``flow/eco.tcl`` read setup +33.8 ps, hold -6.2 ps and 97 slew misses from its own extraction, in the functional
constraints at both corners (sign-off: setup met, hold -5.5 ps in shift mode at FF, 68 slew misses at SS). The flavour trim of the clock branches, run first, took setup to
+12.1 ps and hold to -27.7 ps and spread the gclk branch middles over 42 ps, as it had made route-6's setup
worse; it is now left out unless asked for (commit abd142e). Without it, the repair inserted 21 buffers
for slew in 28 nets, resized one cell and inserted 538 hold buffers, and reported setup +33.8 ps, hold +15.0 ps
and 26 slew misses after its incremental global route (global-route parasitics, not extracted); 1,482 nets
lost their wires.

``flow/eco_route.tcl`` now routes every signal net again from its global route, because the router of this
release sees about 1.1 million violations in the first tenth of its first pass on a routed database, with the
kept nets' guides and without them (route-6's ECO, two attempts). On this database that is a whole detailed
route, about two hours and 32 GB on 8 threads, and it had not run when these records were written. The ECO
therefore has no routed result yet, and neither has ``make signoff``.
