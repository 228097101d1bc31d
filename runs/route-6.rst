Run route-6: the whole flow to GDS and the whole sign-off
=========================================================

Route-6 is the first run of the flow from synthesis to the finished GDS in one pass, on a clean clone of
commit f446551 with 8 threads: the local trees cut until each part fits 80 um, the scan chains stitched through
one local tree after another, and the clock layers set again before global routing. Its place and tree stages
are runs place-9 and cts-5. The macros stand on the M4 tracks from the floorplan on, so no one-off move was
needed. The grid still has the 1.6 um M8 straps: the 0.544 um straps came later (commit 0ff5069).

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time (8 threads)
     - result
   * - synthesis, floorplan
     - 2.8 and 0.7 min
     - the same RTL and settings as place-8
   * - global placement, with the scan stitch
     - 8.8 min
     - 8 chains of 2039 to 2040 flops (575 on fclk), through 53 gclk and 2 fclk local trees
   * - detailed placement with setup repair
     - 3.1 min
     -
   * - clock tree with the trunk, trim and repair
     - 12.9 min
     - 51 gclk register branches, 159 trim stages, 3,355 hold buffers (5,263 in cts-4)
   * - global route with repair
     - 42.5 min
     - no overflow, 800.6 mm, 874 hold buffers
   * - detailed route
     - 79.6 min, 33.9 GB
     - 28,180 violations after the first pass, 0 after the last
   * - fill, final report, GDS
     - 9 min
     - ``6_final.odb``, ``6_final.gds``

The hold buffers at the tree fell by 36%, since a chain now crosses between local trees only where a part ends.

Clock tree
----------

``scripts/measure_clocks.tcl`` on the tree (placement parasitics) and on the routed database (extracted):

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
     - 368.3
     - 103.2
     - 175.9
     - 43.6
     - 19.4
   * - ``4_cts.odb``
     - TT
     - 279.1
     - 73.5
     - 127.0
     - 27.0
     - 12.9
   * - ``4_cts.odb``
     - FF
     - 229.2
     - 63.8
     - 107.0
     - 24.5
     - 9.5
   * - ``6_final.odb``
     - SS
     - 417.7
     - 145.2
     - 172.2
     - 41.3
     - 20.3
   * - ``6_final.odb``
     - TT
     - 332.4
     - 122.4
     - 123.8
     - 24.7
     - 13.1
   * - ``6_final.odb``
     - FF
     - 286.5
     - 112.1
     - 104.8
     - 22.8
     - 9.4

97.5% of the gclk registers sit behind a regional gate. gclk misses both limits at SS already on the tree, and
its skew misses at every corner once routed. fclk meets its limits.

The trim reported ``gclk branch middles at 297.4 to 359.9 ps against 346.0 ps at SS`` (no derate). It reaches its
target mostly by sizing the heads down: 34 of the 51 gclk register heads ended as BUFx4, each driving a branch of
up to 200 um. A probe of every branch on the routed database (arrival at the head output, at its first load and
at the sinks, SS with the 5% derates) shows where routing adds the delay:

.. code-block:: text

   branch                   head   head Y   first load   sinks (min / max)
   clock_cg_tail_3_head_1   BUFx4   189.0      269.7       410.2 / 414.9
   clock_cg_tail_1_head_5   BUFx4   200.5      289.8       396.0 / 400.0
   clock_cg_ctx_2_head_1    BUFx16f 165.6      174.4       339.0 / 417.7
   clock_cg_ctx_3_head_0    BUFx16f 164.3      167.8       353.0 / 370.5

A BUFx4 head on a long branch loses 60 to 90 ps on its wire once routed, against 20 to 45 ps estimated, and the
local trees of the context regions (443 and 444 sinks) spread 17 to 79 ps. So the trim must not weaken the
heads, the long branches need a repeater, and the context trees need more parts. These are the next changes to
the trunk; they need another whole run.

Sign-off
--------

``signoff run`` on ``6_final`` with ``-D variant=base``, recorded in ``runs/signoff.csv``. The hold of every mode
and corner passes, as do lvs, grid, ir, routing and the logic checks. Failed items:

.. code-block:: text

   fail slew/func/SS: 276 pins over; worst _118545_/A1 0.4889 ns (at most 0.32)
   fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[4]
   fail setup/func/SS: -0.083623 ns (at least 0), u_allocator.mask[0]$_SDFFE_PN0P_/QN to
        u_burst_builder.u_seal_queue.bank0[9][8]$_DFFE_PP_/D; 812 of 30979 endpoints miss

The remaining groups are listed in the README with their figures. The project's scan shift simulation passed on
the routed database: all eight chains, 14,851 of 14,851 flops, in 468 s.

Post-route ECO
--------------

``flow/eco.tcl`` read setup -83.6 ps, hold -0.4 ps and 288 slew misses from its own extraction. The flavour trim
changed 234 clock buffers but left the gclk branch middles at 355.8 to 424.4 ps (no derate) and took setup to
-101.4 ps, because it slows the early branches towards the latest. Repair found 70 slew misses (36 buffers, 11
cells resized), 962 setup endpoints (34 cells resized) and 821 hold endpoints (877 hold buffers). After the
incremental global route it reported setup +0.8 ps, hold 15.0 ps and 111 slew misses. Those figures are not
extracted: the global route's parasitics may stand in for the extracted ones there, so they are likely optimistic.
2,644 nets lost their wires for ``flow/eco_route.tcl``. Its first run was killed for memory at 33.5 GB in the
first pass of the router, beside a sign-off run. The second, alone on the machine but for a CI run, held 37 GB
through the router's first pass (about 25 minutes), then reported ``checkConnectivity break`` on 2,740 nets
and ``pin not visited`` 12,594 times, and ended in a segmentation fault. The router left about as many nets
open as the ECO had unrouted, so the incremental route of a finished database does not work as the script
has it. Destroying every signal wire and routing again from the guides, or routing the repaired database
through the flow's own detailed route stage, are the next attempts. The ECO has no routed result.
