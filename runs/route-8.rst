Run route-8: repair margins from route-7's sign-off, and the clock leaves at global route
=====================================================================================

Route-8 takes route-7's three signal misses back into the flow instead of the ECO. Synthesis to placement ran in
a clean clone of commit 72f7834 (the CI run of that commit, whose placed database has the same sha1, a8727ce,
as route-7's); the tree step, global route, detailed route and finish ran at commit b7a5b68, which adds:

* a slew and capacitance margin of 20% to the repair after global routing (route-7 met the slew limit there
  and had 68 pins over 0.32 ns at SS once routed, worst 0.3597 ns);
* 30 ps more hold margin, in the flow's constraints only, on the first stage of every FIFO synchroniser. With
  ``scan_clk`` on both trees these are shift-mode hold paths from the fclk tree into the gclk tree, and the
  gclk tree comes out about 50 ps later routed than estimated while the fclk tree does not (route-7: -5.5 ps
  on 9 such endpoints at FF);
* a hold margin of 3 ps, and a slew margin of 5%, in the post-route ECO, whose extraction read route-7's worst
  hold 0.7 ps below sign-off's.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis to detailed placement (CI run of 72f7834, 8 threads)
     - about 9 min
     - 14,851 scan flops, 8 chains
   * - clock tree (run cts-8, 4 threads)
     - 6.2 min
     - the tree of cts-7; 3,310 hold buffers (3,211 in cts-7, the rest on the synchronisers)
   * - global route with repair (8 threads)
     - 14.9 min
     - no overflow, 782.8 mm; 354 buffers in 174 nets for slew, 539 hold buffers
   * - detailed route (8 threads)
     - 42.8 min, 31.7 GB
     - 0 violations after the last pass
   * - fill, final report, GDS
     - 4.5 min
     -

Detailed routing took 43 minutes here against 122 for route-7 on a slower machine. The repair after global
routing found 197 slew misses against the tighter target (``RSZ-0034``) and mended them with 354 buffers.

Sign-off
--------

``signoff run`` with ``-D variant=base`` on ``6_final``, recorded (runs/signoff.csv, and the rows of
runs/runs.csv):

.. code-block:: text

   SIGNOFF FAIL bergamot_psw (not signed off): 23 passed; failed: routing, slack, electrical; open: clocks
   fail pending/slew/*: nothing fails under the pending row bergamot_psw:electrical:slew/*: remove the row
   fail pending/rules/*: nothing fails under the pending row bergamot_psw:routing:rules/*: remove the row
   fail hold/func/FF: -0.000249 ns (at least 0), g_bank[0].u_tail.entry_tail[1][42]$_DFFE_PP_/QN to
        g_bank[0].u_tail.source_tail[42]$_DFFE_PP_/D; 1 of 30938 endpoints miss (the same in shift)
   fail slew/func/TT: 161.67 ps (at most 60), g_lane[0].u_lane.previous5[23]$_SDFF_PN0_/CLK; 139 of 14855 pins over

.. list-table::
   :header-rows: 1

   * - item
     - route-7
     - route-8
   * - signal slew at SS
     - 68 pins over, worst 0.3597 ns
     - pass
   * - hold, shift mode, FF
     - -5.5 ps, 9 endpoints (synchronisers)
     - -0.25 ps, 1 endpoint (tail bank 0), also in func mode
   * - detailed routing faults
     - 2 (M2 spacing beside a context SRAM)
     - 0
   * - setup, worst of both modes and all corners
     - +33.8 ps
     - +28.0 ps
   * - clock slew at TT
     - 139 pins over 60 ps, worst 159 ps
     - 139 pins over, worst 161.7 ps
   * - static IR drop VDD / VSS
     - 2.23% / 1.65%
     - 2.23% / 1.65%
   * - cells (sign-off ``size``, buffers and ties aside)
     - 79,586
     - 79,586

The routing and electrical groups failed only on their pending rows, which this run showed to be stale; they
are removed. The one hold miss is a 0.25 ps miss between two registers of a tail bank and is left to the ECO.
The project's own scripts: the scan shift simulation passed all eight chains, 14,851 of 14,851 flops (196 s);
``flow/report_timing.tcl`` (``REPORT_STAGE=final``) gave 89,215 cells, 58.1% utilisation of the L and 6.4%
SLVT.

Clock tree
----------

``scripts/measure_clocks.tcl`` on the routed database (extracted, 5% derates):

.. code-block:: text

   corner clock  parasitics   sinks   insertion_ps    skew_ps   spread_ps gated_pct
   SS     gclk   extracted    14288          389.9      125.8        28.7      97.5 over the design target
   SS     fclk   extracted      579          170.6       40.8           -         -
   TT     gclk   extracted    14288          311.5      107.4        19.4      97.5 over the design target
   FF     gclk   extracted    14288          269.2       97.6        14.6      97.5 over the design target
   SLEW TT gclk worst 161.7 ps at g_lane[0].u_lane.previous5[23]$_SDFF_PN0_/CLK, 149 of 14288 clock pins over 60 ps

Clock leaves at global route
----------------------------

The measurement now also reads a globally routed database on its global-route parasitics
(``MEASURE_PARASITICS=global_route``) and reports the slowest clock pins. On route-8's ``5_1_grt.odb`` it gave
396.2 ps of insertion and 116.3 ps of skew at SS, and 149 clock pins over 60 ps at TT, worst 182.6 ps, close
to the routed and extracted figures above and to sign-off's. So the clock's routed behaviour can be judged
after global routing, in about 20 minutes, instead of after a whole route.

The slow pins are on leaf nets of the local trees. The global router keeps clock nets on M5 to M7 only above
the leaves, and lays the leaves on M2 and M3. The tree builder's leaves reached up to 50 um across their
registers, and some leaf buffers stood 20 um from their registers across a tail SRAM's pin channel: the leaf
of ``source_tail[82]`` carried 25.9 fF and added 49.9 ps of wire delay, with a 166 ps slew at the register.
Three tree variants went through the tree step and global routing on route-8's placed database:

.. list-table::
   :header-rows: 1

   * - run
     - change
     - tree, SS (ps)
     - global route, SS (ps)
     - clock pins over 60 ps at TT
   * - cts-8
     - route-8's tree
     - 342.2 / 71.4
     - 396.2 / 116.3
     - 149, worst 182.6 ps
   * - cts-9
     - sink clusters of 10 within 20 um
     - 345.6 / 78.3
     - not measured
     - 113, worst 202.3 ps
   * - cts-10
     - every leaf wider than 20 um split in two, the copy driven from the same net
     - 351.1 / 80.3
     - 405.3 / 125.8
     - 93, worst 174.5 ps
   * - cts-11
     - as cts-10, and every leaf buffer at the centre of its registers
     - 341.3 / 70.5
     - 392.5 / 113.6
     - 12, worst 78.3 ps

The cluster settings did not change the lane's leaves, whose tree the builder forms by its H-tree levels. The
split alone left the far leaf buffers in place. With the buffers moved onto their registers, the wire that
the move adds sits above the leaf, where the router uses the clock layers. Cts-11 is commit 052b6d5. Its
worst clock pin at TT is now the clock pin of tail bank 1's SRAM, on a macro branch.

Insertion delay and skew stay over their limits at global route in every variant. Per branch, the global
routes add 5 to 10 ps at the branch buffers but 10 to 50 ps inside the local trees below them (tail 1's
seventh branch: +6 ps at its buffer, +52 ps at its registers), so the branches that the trim balanced on
placement estimates spread again: 313 to 392 ps at SS in cts-11. The trim works on the clock wire estimate
for M5 and M6, which the leaves do not get.

A second trim on the global routes, in global route's hook, was tried twice on cts-11's tree (not committed):
with incremental global routes between its rounds it brought the gclk branch middles to 361.0 to 385.0 ps at
SS (102 stages), and with a whole global route for each round to 365.4 to 403.2 ps (107 stages). Both runs
then stopped in the flow's own repair:

.. code-block:: text

   [ERROR EST-0104] inconsistent parasitics state
   Error: global_route.tcl, 121 EST-0104

The trim on global routes needs a session of its own ahead of the flow's global route, and the insertion delay
a shorter trunk; neither has run.

Not run
-------

The post-route ECO did not run on route-8. A ``make signoff`` from a clean clone of commit bfadf41 (cts-11's
tree) followed as run route-9; see runs/runs.csv.
