Clock 1.1: the gclk distribution traced on route-11 and the attempts that followed
====================================================================================

Release 1.0 (route-11) missed the specification's gclk limits once routed: 402.1 ps of insertion delay and 114.2 ps
of skew at SS, 85.6 ps of skew at TT. This record traces where that delay goes and gives the attempts that
followed, each judged with ``scripts/measure_clocks.tcl`` on the wires that ship.

Route-11 stage by stage
-----------------------

``scripts/clock_paths.tcl`` read route-11's routed database (``eco/6_final.odb``) with its sign-off SPEF, in
functional mode at SS with the 5% derates. Columns: cell, place (um), cell delay, wire delay after it, distance to
the next pin along x and y, slew at the next pin, late arrival there (ps).

.. code-block:: text

   LATEST gclk pin g_bank[0].u_tail.source_tail[106]$_DFFE_PP_/CLK, late arrival 402.1 ps
     u_gclk_mux.u_mux                       AO22x2_L    (  1.6, 90.6) cell 29.8 wire  0.1   1um slew  24.3   30.6
     clock_gclk_root                        BUFx24_SL   (  2.7, 90.6) cell 26.4 wire 12.9 100um slew  42.8   69.9
     clock_gclk_driver                      BUFx16f_SL  (102.7, 90.3) cell 30.2 wire  2.7   2um slew  28.3  102.8
     cg_tail[0].u_gate.u_icg                ICGx2_SL    (101.5, 90.9) cell 33.3 wire  0.9   3um slew  46.5  137.0
     clock_cg_tail_0_head_4                 BUFx10_SL   (104.8, 90.9) cell 29.7 wire  6.8  54um slew  29.8  173.5
     clock_cg_tail_0_head_4_end             BUFx16f_SL  (149.1, 81.4) cell 22.7 wire  6.9  55um slew  26.3  203.1
     clock_cg_tail_0_head_4_end_gtrim_4     BUFx4_SL    (191.8, 69.0) cell 26.2 wire  0.2   2um slew  14.0  229.5
     clock_cg_tail_0_head_4_end_gtrim_3     BUFx2_L     (191.8, 71.1) cell 20.2 wire  0.1   2um slew  10.0  249.8
     clock_cg_tail_0_head_4_end_gtrim_2     BUFx2_L     (192.5, 70.3) cell 19.2 wire  0.1   1um slew   9.5  269.1
     clock_cg_tail_0_head_4_end_gtrim_1     BUFx2_L     (192.1, 70.6) cell 19.0 wire  0.1   1um slew   9.4  288.1
     clock_cg_tail_0_head_4_end_gtrim_0     BUFx2_L     (191.8, 70.9) cell 24.7 wire  0.3   2um slew  20.1  313.1
     clkbuf_0_clock_cg_tail_0_head_4_end_out BUFx16f_SL (192.2, 69.8) cell 27.0 wire 23.7  28um slew  79.1  363.9
     clkbuf_4_15_0_clock_cg_tail_0_head_4_end_out BUFx8_SL (204.8, 85.5) cell 36.9 wire 1.3 12um slew 22.1 402.1

   EARLIEST gclk pin g_bank[3].u_tail.source_tail[36]$_DFFE_PP_/CLK, early 271.6 ps, late arrivals
     ... gate row driver                                                                                     103.0
     cg_tail[3].u_gate.u_icg                ICGx2_SL    (101.5, 91.7) cell 36.4 wire  1.6   3um slew  55.5  141.1
     clock_cg_tail_3_head_3                 BUFx10_SL   (104.8, 91.7) cell 30.7 wire  8.3  68um slew  33.5  180.1
     clock_cg_tail_3_head_3_rep_1           BUFx16f_SL  (153.3, 72.0) cell 23.1 wire  6.4  59um slew  24.1  209.7
     clock_cg_tail_3_head_3_end             BUFx16f_SL  (192.2, 52.2) cell 21.7 wire 25.3  82um slew  78.4  256.7
     clkbuf_0_clock_cg_tail_3_head_3_end_out BUFx16f_SL (257.9, 35.8) cell 33.2 wire  9.6  59um slew  40.8  299.5
     clkbuf_3_0_0_clock_cg_tail_3_head_3_end_out BUFx8_SL (219.8, 14.7) cell 32.6 wire 1.8 5um slew 22.1  333.9

   BRANCH clock_cg_tail_3_head_5_end (slowest with one trim), latest pin 374.7 ps
     cg_tail[3].u_gate.u_icg                ICGx2_SL    (101.5, 91.7) cell 36.4 wire  2.0   5um slew  55.5  141.4
     clock_cg_tail_3_head_5                 BUFx10_SL   (106.3, 91.9) cell 31.0 wire 14.4 101um slew  51.0  186.8
     clock_cg_tail_3_head_5_end             BUFx16f_SL  (187.3, 72.2) cell 26.5 wire 32.2 104um slew  99.3  245.5
     clock_cg_tail_3_head_5_end_gtrim_0     BUFx2_L     (267.5, 48.2) cell 40.0 wire  0.1   1um slew  22.0  285.6
     clkbuf_0_clock_cg_tail_3_head_5_end_out BUFx16f_SL (268.3, 48.2) cell 21.9 wire  2.7  18um slew  17.2  310.1
     clkbuf_1_1__f_clock_cg_tail_3_head_5_end_out BUFx16f_SL (267.8, 66.0) cell 23.4 wire 3.2 16um slew 23.1 336.7
     clkbuf_leaf_3_clock_cg_tail_3_head_5_end_out BUFx8_SL (265.7, 80.1) cell 34.6 wire 3.4 9um slew 35.2 374.7

The earliest pin listed is the late arrival of the pin with the earliest early arrival, which is what the skew
pairs with the latest pin. Late against late the two are 82.4 ps apart, and the derates add 31.8 ps.

Latest late arrival behind each gate (ps): ``cg_ctx[0]`` 379.2, ``cg_ctx[1]`` 364.9, ``cg_ctx[2]`` 384.8,
``cg_ctx[3]`` 373.4, ``cg_in`` 355.1, ``cg_lane[0]`` 380.6, ``cg_tail[0]`` 402.1, ``cg_tail[1]`` 382.1,
``cg_tail[2]`` 385.5, ``cg_tail[3]`` 385.6, ``cg_wr`` 364.6, free-running 369.5. Each of them is reached through
four to seven trim stages, except the tail banks' far branches.

Branches
--------

The 62 gclk branches (52 register branches and 10 macro branches) have their middles between 326.8 and 386.0 ps.
The balance stage had trimmed them on its global route to 364.6 to 386.5 ps against a target of 375.0 ps
(``FLW-0925``), so routing moved each by -48 to +30 ps. The spread inside a branch is 25 ps or less, except tail
bank 0's heads 3 and 4 (34.6 and 32.2 ps) and lane 0's head 2 (25.4 ps). Excerpt, sorted by spread:

.. code-block:: text

   branch                 pins     min  middle     max  spread trims  x_um
   cg_tail_3_head_3_end     70   319.7   326.8   333.9    14.1     0  192.2
   cg_tail_3_head_5_end    282   358.9   366.8   374.7    15.8     1  187.3
   cg_tail_2_head_6_end    282   353.5   358.9   364.3    10.8     1  185.1
   cg_tail_1_head_7_end    141   363.3   365.7   368.2     5.0     1  164.8
   cg_ctx_0_head_0         221   374.8   377.0   379.2     4.4     6  102.8
   cg_lane_0_head_2        164   328.7   341.5   354.2    25.4     4  103.6
   cg_tail_0_head_4_end    141   369.9   386.0   402.1    32.2     5  149.1
   cg_tail_0_head_3_end    141   322.7   340.0   357.2    34.6     1  155.2

Clock nets in the tail corner
-----------------------------

840 clock nets have their driver between the FIFO register files and tail bank 1's SRAM (x 103 to 240 um, y 0 to
93 um). Their routed wire by layer (``report_wire_length``):

.. list-table::
   :header-rows: 1

   * - nets
     - count
     - wire (um)
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
     - slew over 60 ps at SS
   * - branch (heads, repeaters, macro stages)
     - 89
     - 6,267
     - 1%
     - 1%
     - 8%
     - 28%
     - 53%
     - 10%
     - 12, worst 116.9 ps
   * - level (tree buffer to tree buffers)
     - 91
     - 3,404
     - 1%
     - 2%
     - 6%
     - 52%
     - 39%
     - 1%
     - 2, worst 84.8 ps
   * - leaf (tree buffer to registers)
     - 496
     - 7,298
     - 42%
     - 56%
     - 2%
     - 0%
     - 0%
     - 0%
     - 0, worst 31.2 ps
   * - trim (stage to stage)
     - 164
     - 132
     - 29%
     - 39%
     - 10%
     - 19%
     - 2%
     - 0%
     - 0, worst 22.6 ps

No clock net fell off its layers: the leaves are on M2 and M3 by design and at most 20 um across. The slow nets
are the ends of long branch stages (``clock_cg_tail_1_head_7_end_out``: 87 um along the line, 153.6 um routed,
18.6 um of it on M2, 116.9 ps of slew) and the two crowded root nets of tail bank 0
(``clknet_0_clock_cg_tail_0_head_4_end_out``: 22 loads, 126.1 um, 84.9 um on M5, 84.8 ps).

Clock nets routed first: a probe
--------------------------------

The detailed router was run on route-11's global route (``5_1_grt.odb``) with every signal net held back (made
special, its guides cleared), 8 threads. The signal nets' guides had to be cleared, since the router stops with
``DRT-0218`` on guides of special nets. Its first pass over the 1,734 clock nets took 7.5 minutes and 20 GB and
left 2,733 violations; the probe was stopped in the second pass. It was not taken further (doc/clocking.rst,
Distribution of release 1.1).

Attempt 1 (eco-7): route-11 trimmed again on its routed wires
-------------------------------------------------------------

``flow/eco.tcl`` with the routed trim, on a copy of route-11's base database and its extracted SPEF
(``7_eco_before.spef``), then ``flow/eco_route.tcl``, 8 threads, and ``scripts/measure_clocks.tcl`` on the
result. The trim took the branch middles from 326.8 to 386.0 ps to 340.7 to 352.7 ps (target 351.0 ps, the floor
of ``tail_3_head_5_end`` with its one stage at its fastest size), removing 41 stages and adding one:

.. code-block:: text

   [INFO FLW-0961] gclk routed trim: branch middles 326.8 to 386.0 ps before, 320.1 to 352.7 ps after,
                   target 351.0 ps, latest pin 358.9 ps, stage 20.3 ps
   [INFO FLW-0962] routed trim: 1 stages added, 41 removed
   [INFO FLW-0940] after the routed trim: setup 7.4 ps (TNS 0.0 ps), hold -4.0 ps, 6 slew misses
   [INFO FLW-0940] after the repair, with the changed nets estimated: setup 7.4 ps (TNS 0.0 ps), hold 3.0 ps
   [INFO FLW-0943] ECO: 271 nets to route again
   [INFO FLW-0956] ECO route: 0 violations after 35.5 min

(The 320.1 ps of ``FLW-0961`` is ``tail_3_head_3_end`` without the wire delay that its new first stage hid from
the timer; with it, 345.4 ps.) The repair added 9 slew buffers and 3 hold buffers. Three runs before it stopped on
faults of the new code: ``grid_x`` unknown in the ECO session, a crash in the repair's first new net after stages
had been destroyed inside the incremental global route, and the held stages and nets refusing to be destroyed.

.. list-table:: measure_clocks.tcl, routed and extracted (ps)
   :header-rows: 1

   * - run
     - gclk SS insertion / skew
     - TT insertion / skew
     - FF insertion / skew
     - gate spread SS / TT / FF
     - clock pins over 60 ps
     - fclk SS
   * - route-11
     - 402.1 / 114.2
     - 311.2 / 85.6
     - 262.0 / 74.7
     - 13.4 / 9.3 / 7.2
     - 0
     - 163.9 / 29.9
   * - attempt 1 (eco-7)
     - 360.6 / 74.3
     - 287.7 / 62.2
     - 248.6 / 59.2
     - 13.4 / 9.3 / 7.2
     - 0 (worst 35.6 at SS)
     - 162.2 / 28.3

Skew now meets the limit at every corner; insertion misses it at SS by 10.6 ps, and neither meets the gate of 330
ps and 70 ps. Every region's latest pin is now between 353.8 and 360.6 ps. The earliest pin (318.4 ps late) is in
the branch that set the target: the trim resized its first stage from BUFx2 to BUFx6f, the ECO routed its wire
again, and the wire's delay fell from 32.2 to 13.9 ps, so the branch landed 25 ps under its aim. 27 branch wires
were routed again that way (review C1). With the first stage held to its own layout that branch would sit at its
target and the skew would fall by about 6 ps; the insertion is set by the far tail branches' own delay.
Setup after the repair is 7.4 ps on the ECO's view (route-11: 24.4 ps); sign-off was not run on this attempt.

Attempt 2 (cts-19): faster far branches, from route-11's placement
------------------------------------------------------------------

Commit 46fd28f on branch ``a3`` (the tree step ran at a7a170f, whose tree scripts are the same): branch stages of
70 um, stage places along the line or along x or y first where the line puts a stage on a macro, the level split
with the roots kept whole, and SLVT root muxes. It ran ``make eco`` from route-11's placed database
(``3_place.odb`` and what precedes it, copied), 8 threads. A first trial of the same changes (with the level split
also splitting roots, review C4) was stopped at its global route. Neither commit is in the repository now. The
tree changes stand on the main line behind ``CLOCK_TREE_FAR_BRANCHES=1`` since commit ada6297 (Far
branches on the main line, below).

.. code-block:: text

   [INFO FLW-0924] clock trunk: 147 cells, 106 trunk nets, 54 tree roots, 53 branch repeaters      (route-11: 118, 29)
   [INFO FLW-0934] level split: 25 tree buffers split, 3 roots given a level below, ...
   [INFO FLW-0925] gclk branch middles at 332.8 to 357.3 ps against 349.0 ps at SS, latest pin 361.0 ps
                                                                  (route-11's balance stage: 375.0 and 391.1 ps)
   detailed route: 0 violations, 48.6 min, 32.7 GB
   [INFO FLW-0961] gclk routed trim: branch middles 326.5 to 377.6 ps before, 357.9 to 379.7 ps after,
                   target 377.6 ps, latest pin 383.3 ps, stage 20.8 ps
   [INFO FLW-0962] routed trim: 91 stages added, 0 removed
   [INFO RSZ-0032] Inserted 385 hold buffers.

.. list-table:: measure_clocks.tcl, gclk (ps)
   :header-rows: 1

   * - database
     - SS insertion / skew
     - TT skew
     - FF skew
     - gate spread SS
   * - route-11, flow's global route (cts-17's tree)
     - 408.4 / 112.9
     - 101.3
     - 94.8
     - 11.4
   * - cts-19, flow's global route
     - 384.4 / 107.5
     - 98.4
     - 94.1
     - 15.2
   * - route-11, routed base
     - 402.1 / 114.1
     - 85.5
     - 74.7
     - 13.4
   * - cts-19, routed base
     - 383.3 / 111.2
     - 99.9
     - 95.3
     - 15.8

The changes took 19 ps off the routed base, but they left the slowest far branch untrimmed and slower than
route-11's slowest floor, so the routed trim could only aim at 377.6 ps, against 351.0 ps on route-11. The
latest pin is ``tail_2_head_6_end``'s (383.3 ps):

.. code-block:: text

   BRANCH clock_cg_tail_2_head_6_end, routed base, SS late (ps)
     cg_tail[2].u_gate.u_icg              ICGx3_SL   (101.5, 91.4) cell 35.1 wire  2.5   6um slew 45.6  145.0
     clock_cg_tail_2_head_6               BUFx10_SL  (107.1, 91.4) cell 30.0 wire 10.8  66um slew 41.9  185.9
     clock_cg_tail_2_head_6_rep_1         BUFx16f_SL (159.1, 77.4) cell 24.8 wire 22.3  66um slew 70.1  232.9
     clock_cg_tail_2_head_6_end           BUFx16f_SL (210.6, 63.3) cell 28.2 wire 24.9  66um slew 77.6  286.0
     clkbuf_0_clock_cg_tail_2_head_6_end_out BUFx16f_SL (262.2, 48.7) cell 29.5 wire 3.5 21um slew 22.1  319.0
     clkbuf_1_0__f_...                    BUFx16f_SL (261.6, 27.9) cell 23.4 wire  3.1  16um slew 20.6  345.5
     clkbuf_leaf_0_...                    BUFx8_SL   (259.9, 42.3) cell 33.3 wire  4.5  13um slew 35.9  383.3

``clock_cg_tail_2_head_6_rep_1_out`` was routed 103.8 um long (22.4 um on M2 to M4) and
``clock_cg_tail_2_head_6_end_out`` 110.2 um (76.6 um on M2 to M4) for 66 um along the line. The split root of
``tail_0_head_3_end`` took its level net to 95.1 um and 29.6 um of wire with 62 and 71 ps of slew. The ECO route
was stopped before it finished, to give the router to eco-9, so this attempt has no measurement after its ECO;
the trim's own lines above give its target. The tree step added 3,601 hold buffers and the global route's repair
312 (route-11: 3,523 and 695).

Attempt 3 (eco-8): the routed trim that keeps every branch wire
---------------------------------------------------------------

The review found that the routed trim of eco-7 resized the first stage of every chain, so the ECO routed those
branch wires again and the trim had aimed at wires that do not ship (review C1), and that a first stage added on
a branch without one was timed with the wrong slew (C2). Eco-8 (commit 34b41e9) leaves every first stage untouched
and times a new first stage with the wire's slew. It ran like eco-7 on a copy of route-11's base database.

.. code-block:: text

   [INFO FLW-0961] gclk routed trim: branch middles 326.8 to 386.0 ps before, 341.8 to 368.5 ps after,
                   target 366.8 ps, latest pin 374.7 ps, stage 20.3 ps
   [INFO FLW-0962] routed trim: 15 stages added, 7 removed
   [INFO FLW-0964] ECO: 1 branch wires to route again: clock_cg_tail_3_head_3_end_out
   [INFO RSZ-0032] Inserted 13 hold buffers.
   [INFO FLW-0956] ECO route: 0 violations after 33.5 min

Only the one wire that took a new first stage was routed again. Before that, a swap of the first stage that was
undone at once had still made the incremental global route drop the wires of 64 branch nets (``FLW-0964`` of a
run of commit ed88a01, stopped before its route), which is also what happened in eco-7. The target rose to 366.8 ps,
because ``tail_3_head_5_end``'s one stage (BUFx2, 40 ps behind 99 ps of slew) now stays as it is.

.. list-table:: measure_clocks.tcl, routed and extracted, gclk (ps)
   :header-rows: 1

   * - run
     - SS insertion / skew
     - TT insertion / skew
     - FF insertion / skew
     - gate spread SS
   * - route-11
     - 402.1 / 114.2
     - 311.2 / 85.6
     - 262.0 / 74.7
     - 13.4
   * - eco-7
     - 360.6 / 74.3
     - 287.7 / 62.2
     - 248.6 / 59.2
     - 13.4
   * - eco-8
     - 376.4 / 68.3
     - 300.4 / 64.2
     - 259.3 / 62.6
     - 13.4

The skew of eco-8 reads under the gate's 70 ps at SS, and its insertion delay is 16 ps over eco-7's. Neither run
reaches 330 ps: the target is the slowest far branch's own delay, 351 ps or more on route-11's wires. fclk stays
at 163.9 / 29.9 ps at SS in eco-8 (162.2 / 28.3 ps in eco-7).

The main line's ECO (eco-9)
---------------------------

The main line keeps eco-7's sizing of the first stages (it gives the lower insertion delay, and the skew meets
its limit either way) and adds the slew timing of a new first stage and the naming of rerouted branch wires.
Eco-9 ran the ECO of commit 3c79456 on a copy of route-11's base database, as eco-7 did:

.. code-block:: text

   [INFO FLW-0961] gclk routed trim: branch middles 326.8 to 386.0 ps before, 325.9 to 352.7 ps after,
                   target 351.0 ps, latest pin 358.9 ps, stage 20.3 ps
   [INFO FLW-0962] routed trim: 1 stages added, 41 removed
   [INFO RSZ-0032] Inserted 6 hold buffers.
   [INFO FLW-0964] ECO: 64 branch wires to route again: ...
   [INFO FLW-0956] ECO route: 0 violations after 31.9 min

``scripts/measure_clocks.tcl`` gave gclk 360.6 / 74.3 ps at SS, 287.6 / 62.1 ps at TT and 248.5 / 59.1 ps at FF,
gate spread 13.4 ps, no clock pin over 60 ps (worst 35.6 ps at SS), and fclk 162.2 / 28.3 ps at SS: eco-7's
figures within 0.1 ps.

Summary
-------

.. list-table:: against route-11, gclk from measure_clocks.tcl on the routed and extracted database (ps)
   :header-rows: 1

   * - run
     - SS insertion / skew
     - TT skew
     - FF skew
     - gate spread SS
     - worst clock pin slew SS
     - hold buffers added
   * - route-11 (release 1.0)
     - 402.1 / 114.2
     - 85.6
     - 74.7
     - 13.4
     - 35.6
     - 3,523 tree, 695 global route, 0 ECO
   * - eco-7 (attempt 1)
     - 360.6 / 74.3
     - 62.2
     - 59.2
     - 13.4
     - 35.6
     - 3 in the ECO
   * - cts-19 (attempt 2), routed base
     - 383.3 / 111.2
     - 99.9
     - 95.3
     - 15.8
     - not read
     - 3,601 tree, 312 global route, 385 in the ECO (not routed)
   * - eco-8 (attempt 3)
     - 376.4 / 68.3
     - 64.2
     - 62.6
     - 13.4
     - 35.6
     - 13 in the ECO
   * - eco-9 (the main line's ECO)
     - 360.6 / 74.3
     - 62.1
     - 59.1
     - 13.4
     - 35.6
     - 6 in the ECO

No attempt reached the gate of 330 ps and 70 ps at SS on the wires that ship, so release 1.1 was not cut. The
ECO runs change about 60 cells of route-11's 90,000; cells and power on the workload were not measured for
them, since sign-off's power group was not run on their databases.

Sign-off timing of eco-8 and eco-9
----------------------------------

The flow's final report wrote each ECO result's ``6_final`` database and SPEF, and ``signoff run --only
corners,parasitics,slack,clocks,electrical`` read them (own ``--out`` each). The other groups were not run.

.. code-block:: text

   eco-9  FAIL  slack  37 of 39 items passed
          fail hold/func/FF: -0.00793 ns (at least 0), g_bank[3].u_tail.entry_tail[1][125]$_DFFE_PP_/QN to
               g_bank[3].u_tail.u_sram.u_ram/wd_in[125]; 48 of 30938 endpoints miss, by 0.1121 ns in all
          fail hold/shift/FF: the same 48 endpoints
          PASS clocks 13 of 13, electrical 13 of 13, parasitics 3 of 3, corners 11 of 11
          figures: setup_slack_ns=0.006847 hold_slack_ns=-0.00793
   eco-8  FAIL  slack  38 of 39 items passed
          fail hold/shift/FF: -0.001604 ns (at least 0), scan_in[4] to u_burst_builder.open_addr[33]$_DFFE_PP_/SI;
               1 of 30979 endpoints miss
          PASS clocks 13 of 13, electrical 13 of 13, parasitics 3 of 3, corners 11 of 11
          figures: setup_slack_ns=0.003292 hold_slack_ns=-0.001604

Route-11, on the same database before the routed trim, passes with +25.3 ps of setup and +5.0 ps of hold. In
eco-9 the misses are the writes into tail bank 3's SRAM, whose registers hang on ``tail_3_head_5_end``: its wire
was routed again after the trim and the branch landed 25 ps early, so the ECO's repair, which read the old wire,
saw those paths with hold to spare (review C1). Eco-8 keeps every branch wire, and its one miss is a scan input
in shift: the trim moved the register that the shift budgets refer to, which the ECO's repair keeps from before
the trim (the review's note on port budgets). Both miss by less than the 8 ps of hold uncertainty, but they miss.

The routed trim is therefore left out of the flow unless ``ECO_ROUTED_TRIM=1``, and ``make signoff`` builds
release 1.0's ECO. To take it in, the ECO needs a repair pass after its route on a fresh extraction, or the trim
must keep every wire and the repair must choose its reference registers after the trim.

Eco-10, the default ECO through its repair: on a copy of route-11's base database, with the routed trim off, the
ECO of the final commit found 8 slew violations, inserted 9 buffers, needed no hold repair and left 42 nets to
route again, none of them a branch wire, with setup +24.4 ps and hold +5.6 ps on its view: route-11's own ECO
figures. It was not routed.

Far branches on the main line
-----------------------------

Commit ada6297 takes cts-19's tree changes into ``flow/clock_trunk.tcl`` and ``flow/cts_post.tcl`` behind
``CLOCK_TREE_FAR_BRANCHES=1``, off by default. Without the setting the stage places come from the same expression
as before, and the leaf split runs the same steps in the same order through a procedure that the level split
shares.

We ran ``make cts`` (tree step and balance stage) at that change twice from route-11's placement, with route-11's
synthesis, floorplan and placement results copied into a fresh build folder, 4 threads: once without the setting
and once with ``CLOCK_TREE_FAR_BRANCHES=1``. Each took 25 minutes, 10 and 12 of them in the tree step. A short
``openroad`` script listed every ``clock_*`` and ``clkbuf_*`` cell of each database (name, master, place,
orientation), and the lists were compared with those of the runs repeated, which ran on 8 threads. The tree
step's database holds the trunk and tree after the trim and after the repair, so it also holds the repair's hold
buffers.

.. code-block:: text

   setting off      [INFO FLW-0924] clock trunk: 118 cells, 77 trunk nets, 54 tree roots, 29 branch repeaters
                    [INFO FLW-0927] leaf split: 85 leaf buffers added, ...
                    [INFO FLW-0925] gclk branch middles at 364.7 to 389.2 ps against 376.3 ps at SS, ...
                    [INFO RSZ-0032] Inserted 3523 hold buffers.
     balance        [INFO FLW-0925] gclk branch middles at 364.6 to 386.5 ps against 375.0 ps at SS, ...

   setting on       [INFO FLW-0935] far branches: branch stages of 70 um, 9 stage chains off the straight
                                    line, root muxes AO22x2_ASAP7_75t_SL
                    [INFO FLW-0924] clock trunk: 147 cells, 106 trunk nets, 54 tree roots, 53 branch repeaters
                    [INFO FLW-0934] level split: 25 tree buffers split, 3 roots given a level below, ...
                    [INFO FLW-0925] gclk branch middles at 366.3 to 386.5 ps against 376.5 ps at SS, ...
                    [INFO RSZ-0032] Inserted 3601 hold buffers.
     balance        [INFO FLW-0925] gclk branch middles at 332.8 to 357.3 ps against 349.0 ps at SS, ...

Apart from run times, paths and the new ``FLW-0935`` line, the tree step's and the balance stage's logs of each
repeat are line for line those of the run repeated.

.. list-table:: clock trunk and tree cells against the runs repeated
   :header-rows: 1

   * - repeat
     - against
     - ``clock_*`` cells
     - ``clkbuf_*`` cells
     - same name, master and place
     - database file
   * - setting off, tree step
     - route-11
     - 361 / 361
     - 1,301 / 1,301
     - 1,662 of 1,662
     - identical (SHA-1 f4cf0695)
   * - setting off, balance
     - route-11
     - 417 / 417
     - 1,301 / 1,301
     - 1,718 of 1,718
     - 64 bytes longer
   * - setting on, tree step
     - cts-19
     - 379 / 379
     - 1,328 / 1,328
     - 1,707 of 1,707
     - identical (SHA-1 849aebd8)
   * - setting on, balance
     - cts-19
     - 358 / 358
     - 1,328 / 1,328
     - 1,686 of 1,686
     - 16 bytes longer

Both repeats therefore match. The tree step's databases are the same file as route-11's and cts-19's, so the
repair placed the same 3,523 and 3,601 hold buffers on 4 threads as on 8. The balance databases differ in length,
but a listing of every instance (name, master, place, status) and of every net with its global route guides is
the same line for line (95,853 instances and 911,937 guides with the setting off, 95,900 and 915,093 with it on).
What the extra bytes hold was not traced.

The tree step's database kept from the first trial of the same changes (stopped at its global route, review C4)
is not cts-19's: its log reads ``level split: 25 tree buffers added`` and its balance aimed at 375.7 ps. Against it
the repeat with the setting on keeps 1,694 of the 1,704 cells that both have, and differs only at the three
crowded roots (``tail_0_head_3_end``, ``tail_0_head_4_end``, ``tail_2_head_4_end``). The first trial split each
root itself, while cts-19 and the repeat put a level below it (``_level_12`` to ``_level_14`` and their three
``_split`` copies, which the first trial lacks). The trims in front of those branches follow: four stages stand
or are sized differently, and ``clock_cg_tail_2_head_4_end_trim_0`` exists only in the first trial.

Not run on the repeats: the flow's global route, detailed route, ECO, ``scripts/measure_clocks.tcl`` and
sign-off. The databases that those stages would start from hold the same cells, nets and guides as route-11's and
cts-19's.


Repair rounds after the ECO route (eco-11)
------------------------------------------

Eco-11 is the ECO of commit 1934411 (routed trim with first stages sized, then repair rounds on each routed
result) on a copy of route-11's base database and SPEF, 8 threads. The trim and the first repair repeated eco-9
line for line (target 351.0 ps, 41 stages out and 1 in, 275 nets to route again, 64 of them branch wires), and
the incremental route laid the 394 open nets among 91,068 kept ones with no violation in 34.0 minutes.

The first repair round stopped at once: 48 nets had no global route (``FLW-0951``). The ECO route clears the
guides of every kept net, so the routed database held guides for 394 of its 91,486 nets (route-11's base: 91,487),
and the round's incremental global route did not route again the nets whose cells the legaliser had moved. The
ECO route now gives the kept nets their global routes back after it routes (``FLW-0977``), and the trial applied
the same step to its routed database (91,068 nets) before it ran the round again.

.. code-block:: text

   [INFO FLW-0940] round 1, routed: setup 6.8 ps (TNS 0.0 ps), hold -7.9 ps, 0 slew misses
   [INFO RSZ-0046] Found 84 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 100 hold buffers.
   [INFO FLW-0943] ECO: 254 nets to route again
   [INFO FLW-0964] ECO: 0 branch wires to route again:
   [INFO FLW-0956] ECO route: 88 violations after 42.78333333333333 min
   [INFO FLW-0956] ECO route, second pass: 88 violations after 21.066666666666666 min
   [ERROR FLW-0957] the incremental route left 88 violations

The round's extraction read hold exactly as sign-off had on eco-9 (-7.9 ps at FF), so the round sees the wires
that ship. Its 100 hold buffers went onto the write data of tail bank 3's SRAM, and the route of the 254 changed
nets among the kept wires grew from a handful of violations at the tenth pass to 88 at the last (72 end-of-line
keep-outs, 7 shorts, 4 spacing), all between x = 265 and 270 um, in the band of AND gates west of that SRAM
(x = 271.2 um), and all between pairs of nets that both had kept wires. The second pass routed the 47 nets of those
violations again from their global routes and came back to the same 88.

So the first stages are now kept by default (``ECO_TRIM_FIRST_STAGES=0``): the branch wires then keep their
routes, the round has no branch that landed away from its aim, and a round whose route fails keeps the route
before it. Eco-11 was stopped there; no measurement or sign-off group ran on it.

The first stages kept, with repair rounds (eco-12)
--------------------------------------------------

Eco-12 is the ECO of commit 67997a0, where the routed trim keeps every first stage, on a fresh copy of route-11's
base database, 8 threads. The trim repeated eco-8 (target 366.8 ps, 15 stages in and 7 out, one branch wire routed
again, ``clock_cg_tail_3_head_3_end_out``), and the route laid 361 nets among 91,156 kept ones with no violation in
30.4 minutes. The first repair round then found the one miss that sign-off had found on eco-8, on the same
endpoint, now that the shift budget of ``scan_in[4]`` takes its reference register on the trimmed clock:

.. code-block:: text

   [INFO FLW-0977] ECO route: global routes given back to 91156 kept nets
   [INFO FLW-0940] round 1, routed: setup 3.3 ps (TNS 0.0 ps), hold -2.4 ps, 0 slew misses
   0 | 0 | 0 | 0 | +0.0% | -2.436 | -2.436 | u_burst_builder.open_addr[33]$_DFFE_PP_/SI
   [INFO RSZ-0032] Inserted 1 hold buffers.
   [INFO FLW-0943] ECO: 16 nets to route again
   [INFO FLW-0964] ECO: 0 branch wires to route again:
   [INFO FLW-0940] round 1, after the repair, with the changed nets estimated: setup 3.3 ps (TNS 0.0 ps), hold 5.9 ps, 0 slew misses

The round reads that endpoint 0.8 ps worse than sign-off did (-2.4 against -1.6 ps). With one slew buffer and one
hold buffer it left 16 nets to route. Eco-12 was stopped there, before the round's route, so that it would not
hold the detailed route of the release run that had started on the same commit; that run carries the rest of
this ECO on its own database.

Trunk wires along their lines, attempt 1 (lines-1)
--------------------------------------------------

Lines-1 is the first attempt at the plan in doc/clocking.rst (Far branch wires routed first: the plan), with
commit 2aac6c2 (``flow/clock_lines.tcl``) run by hand on a copy of route-11's global route (``5_1_grt.odb`` and
what precedes it), 8 threads, then the flow's detailed route, fill and final report, and the ECO of that commit.
The lines session sized the first stage behind every branch wire of 70 um or more to ``BUFx6f`` in SLVT (25
stages, 8.0 um of displacement in all) and wrote guides along the line for the 121 trunk nets: M6 along the
driver's row of grid cells, M7 along the load's column, three cells wide, with a via stack at each pin. On the
six far branch wires the guides came to 1.07 to 1.11 times the distance (route-11's global route: 1.5 to 2.3
times, partly on M2 to M4).

.. code-block:: text

   [INFO FLW-0980] clock lines: 25 first stages sized to BUFx6f_ASAP7_75t_SL: ...
   [INFO FLW-0981] clock lines: guides along the line for 121 trunk nets

Routing the trunk nets first, alone, with every other net made special for the session, reached 0 violations in
three passes (7.3 min, 14.5 GB, 7,219 um of wire, 98% of it on M6 and M7), but the router then stopped while it
wrote its access points back (``[ERROR DRT-0300] Preferred access point is not found``), so no wire was kept. That
session's script was not kept. The attempt went on with the guides in the flow's one detailed route, where every
net is routed together and the trunk nets follow their written guides.

.. code-block:: text

   detailed route   0 violations, 48.7 min, 32.1 GB, 617.2 mm       (route-11: 0, 45.2 min, 32.3 GB, 614.4 mm)
   [INFO FLW-0940] routed: setup 15.4 ps (TNS 0.0 ps), hold -20.9 ps, 6 slew misses
   [INFO FLW-0961] gclk routed trim: branch middles 308.6 to 397.3 ps before, 332.5 to 349.7 ps after,
                   target 347.7 ps, latest pin 355.5 ps, stage 20.3 ps
   [INFO FLW-0962] routed trim: 3 stages added, 66 removed
   [INFO RSZ-0032] Inserted 1 hold buffers.
   [INFO FLW-0964] ECO: 1 branch wires to route again: clock_cg_tail_3_head_3_end_out
   [INFO FLW-0956] ECO route: 0 violations after 28.8 min                                   (31.2 GB)
   [INFO FLW-0940] round 1, routed: setup 9.9 ps (TNS 0.0 ps), hold 2.3 ps, 0 slew misses

Every far branch wire now runs along its line. Wire lengths below were read from the routed databases by a short
OpenROAD script that is not kept (um, the part on M2 to M4 in brackets).

.. list-table:: far branch wires, route-11 against lines-1 (routed base)
   :header-rows: 1

   * - net
     - route-11
     - lines-1
   * - ``clock_cg_tail_1_head_7_end_out``
     - 154.7 (36.8)
     - 86.7 (0.1)
   * - ``clock_cg_tail_0_head_3_end_out``
     - 146.2 (19.9)
     - 84.1 (0.2)
   * - ``clock_cg_tail_2_head_4_end_out``
     - 146.4 (0.6)
     - 98.6 (0.1)
   * - ``clock_cg_tail_3_head_5_end_out``
     - 142.3 (11.7)
     - 103.8 (0.4)
   * - ``clock_cg_tail_1_head_5_end_out``
     - 136.6 (3.8)
     - 87.1 (0.2)
   * - ``clock_cg_tail_2_head_6_end_out``
     - 133.8 (13.1)
     - 104.7 (1.1)

The trim's target fell from route-11's 351.0 ps (eco-9, first stages sized in the ECO) to 347.7 ps with every
first stage kept, and 66 trim stages came out. It did not fall further because every gate output came 8.5 ps
later than on route-11 (``cg_ctx[0]`` 151.1 against 141.6 ps at SS): the root wire from ``clock_gclk_root`` to
the gate row driver has the same 100 um on the same M6 track as on route-11, but the signal wires now routed
beside it along its whole length took its coupling capacitance from 4.9 to 11.4 fF, its delay from 12.9 to
19.1 ps and the slew at the driver from 42.8 to 61.6 ps (``scripts/clock_paths.tcl`` on the base with the ECO's
extraction). Two macro heads with several loads were routed 30 um longer on the comb of guides
(``clock_fclk_macro_head_out`` 59.3 to 90.9 um, ``clock_cg_wr_macro_head_out`` 67.7 to 97.3 um).

The repair round found hold at +2.3 ps on the routed wires and put in 3 hold buffers to reach its 3 ps margin
(7 nets); that round's route was not run, to leave the router to the release run. The figures below are the
ECO's first routed result.

.. code-block:: text

   measure_clocks.tcl, ECO result (eco/6_final.odb, before the round's 3 hold buffers)
   corner clock  parasitics   sinks   insertion_ps    skew_ps   spread_ps gated_pct
   SS     gclk   extracted    14288          357.0       71.0        14.3      97.5 over the design target
   SS     fclk   extracted      579          163.2       33.2           -         -
   TT     gclk   extracted    14288          282.4       59.9         9.9      97.5
   FF     gclk   extracted    14288          242.7       54.2         7.6      97.5
   ENDS SS gclk latest g_bank[0].u_context.open_values[63]$_DFFE_PP_/CLK 357.0, ...
   SLEW SS gclk worst 36.6 ps at g_bank[2].u_tail.entry_tail[1][70]$_DFFE_PP_/CLK, 0 of 14288 clock pins over 60 ps
   MISS SS gclk insertion 357.0 ps, limit 350.0

   signoff run --only corners,parasitics,slack,clocks,electrical (own --out)
   FAIL  slack        38 of 39 items passed
         fail output_hold/shift/FF: -0.003699 ns (at least 0), u_axi_writer.aw_addr[5]$_DFFE_PP_/QN to
              axi_awaddr[9]; 8 of 206 endpoints miss, by 0.01685 ns in all
   PASS  electrical 13 of 13, parasitics 3 of 3, corners 11 of 11, clocks 13 of 13
   figures: period_ns=1.111 setup_slack_ns=0.009905 hold_slack_ns=-0.003699

Insertion delay at SS is 357.0 ps, 7.0 ps over the limit and 3.6 ps under eco-9's, with every first stage and
every branch wire but one kept; skew is 71.0, 59.9 and 54.2 ps at SS, TT and FF. The one sign-off miss is an
output budget in shift mode: the AXI address registers hang on the fclk tree, whose clock arrives at FF 55.6 ps
before that of the reference register that the shift budgets take from the gclk tree
(``g_bank[1].u_context.entry_position[3][8]``), and the ECO's repair, which times the functional mode, does not
see it.

Trunk wires along their lines, attempt 2 (lines-2)
--------------------------------------------------

Lines-2 is commit 1acc7af's ``flow/clock_lines.tcl`` on another copy of route-11's global route, 8 threads. It
answers lines-1's root wire: each of the 117 single-load trunk nets takes its guides along the line and the
trunk's double width and spacing rule (``clock_trunk``: 48 nm on M5, 64 nm on M6 and M7, with the same spacing),
so that no signal wire runs on the next track; the four nets with several loads keep their global routes.

.. code-block:: text

   [INFO FLW-0980] clock lines: 25 first stages sized to BUFx6f_ASAP7_75t_SL: ...
   [INFO FLW-0981] clock lines: guides along the line and the wire rule for 117 of 121 trunk nets
   detailed route, pass 1: 38,063 violations, 26.9 min      (lines-1: 26,431; route-11: 25,900)
   detailed route, pass 2:  8,346 violations, 26.4 min      (lines-1:  3,085; route-11:  2,733), 35.1 GB
   Viol/Layer     M1    M2    V2    M3    V3    M4    V4    M5    V5    M6    V6    M7
   Rect Only       0     0     0     0     0     0     0  3155     0   156     0     0
   eolKeepOut      0  1284     0   263     0   387     0   118     0    26     0     0
   Metal Spacing  82    80     0   183     0    64     0   363     0   227     0     4

The route was stopped in its third pass at 6,740 violations. Lines-1's route had come down to 3,085 at the same
point and finished clean; here 3,155 of the violations are ``Rect Only`` on M5, where the rule's 48 nm wires meet
the via stacks at the pins of the written guides, and the router did not reduce them between passes. The two
first passes also ran beside the release run's sign-off steps, which is part of their time. Nothing after the
route ran, so lines-2 has no clock measurement. The next form of the rule keeps M5 at its minimum width and
widens only the spacing there; it has not run. Commit 428cbe6 takes ``flow/clock_lines.tcl`` back to lines-1's
form, so ``CLOCK_LINES=1`` builds what lines-1 measured.

Before and after
----------------

.. list-table:: gclk from ``scripts/measure_clocks.tcl`` on the ECO's routed and extracted result (ps), and the
   cost of each run
   :header-rows: 1

   * - figure
     - route-11
     - eco-9
     - lines-1
     - lines-2
   * - insertion / skew at SS
     - 402.1 / 114.2
     - 360.6 / 74.3
     - 357.0 / 71.0
     - not reached
   * - insertion / skew at TT
     - 311.2 / 85.6
     - 287.6 / 62.1
     - 282.4 / 59.9
     - not reached
   * - insertion / skew at FF
     - 262.0 / 74.7
     - 248.5 / 59.1
     - 242.7 / 54.2
     - not reached
   * - gate output spread at SS
     - 13.4
     - 13.4
     - 14.3
     - not reached
   * - worst clock pin slew at SS
     - 35.6
     - 35.6
     - 36.6
     - not reached
   * - hold buffers: tree, global route, ECO
     - 3,523, 695, 0
     - 3,523, 695, 6
     - 3,523, 695, 1 (and 3 in a round that was not routed)
     - 3,523, 695, not reached
   * - cells without fill, taps and decaps
     - 90,164
     - not kept
     - 90,102
     - not reached
   * - trunk wire (um) and its part on M2 to M4
     - 7,703 (9.9%)
     - not kept
     - 7,142 (1.4%)
     - not reached
   * - trunk wire by layer M4 / M5 / M6 / M7 (um)
     - 612 / 2,197 / 4,138 / 603
     - not kept
     - 63 / 79 / 4,752 / 2,213
     - not reached
   * - detailed route: time, memory, result
     - 45.2 min, 32.3 GB, 0 violations
     - route-11's
     - 48.7 min, 32.1 GB, 0 violations
     - stopped after 55 min, 35.1 GB, 6,740 violations
   * - ECO route: time, memory
     - 28.9 min (release 1.0's ECO)
     - 31.9 min
     - 28.8 min, 31.2 GB
     - not reached

The cell counts and the wire by layer were read from the databases by short OpenROAD scripts that are not kept;
eco-9's database was not kept, so its columns give only what its record holds. Both attempts at the lines have
now run. The first put every far branch wire on its line and reached the lowest insertion delay so far, 7.0 ps
over the limit; the second, aimed at the root wire's coupling that lines-1 exposed, did not route. The insertion
delay stays in ``signoff/pending`` with lines-1's figure and that cause.
