Runs cts-12 to cts-17: the gclk trunk judged on global routes
=============================================================

Route-9 met every gclk limit on the tree (cts-11: 341.3 ps of insertion delay and 70.5 ps of skew at SS on
placement estimates) and missed them once routed (391.8 ps and 130.5 ps extracted, 392.5 ps and 113.6 ps on its
global routes). These runs look for the cause on route-9's own global routes and try four changes, each on
route-9's placed database (commit bfadf41), through the tree step, the new balance stage and the flow's global
route with its repair, measured with ``scripts/measure_clocks.tcl`` on global-route parasitics. Each ran with 4
threads beside the others.

Where the insertion delay goes
------------------------------

A probe traced the latest and the earliest gclk pin of route-9 stage by stage at SS with the 5% derates, on
placement estimates, on the global routes and on the extracted routed design. The shared part is the same in
all three: 30 ps in the root mux, 27 ps in the root buffer, 13 ps of trunk wire and 30 ps in the gate row driver,
so every gate's clock pin sees about 102 ps. Below that the two routed figures agree within 2 ps, and the
placement estimate does not:

.. code-block:: text

   latest pin, route-9, global route (ps at SS, late)
   cg_tail[0] gate           ICGx2 LVT       +42.2  148.6  (gate loaded by 7 heads)
   clock_cg_tail_0_head_4    BUFx10          +31.0  180.9
   ..._head_4_end            BUFx16f   +6.3  +23.3  210.5
   ..._end_trim_1, _trim_0   2 x BUFx2       +62.4  272.9
   clkbuf_0 (tree root)      BUFx16f         +24.0  297.4
   level net to a leaf              +43.4 (slew 135.5)
   leaf ..._split_43         BUFx16f         +33.0  373.8
   source_tail[91]/CLK              +18.7         392.5

* The gate delays follow their loads: 26.2 ps on ``cg_in`` with one head, 57.4 ps on ``cg_tail[1]`` with ten, so
  the gate outputs spread 31 ps.
* The tree builder makes every local tree buffer a BUFx16f (2.34 fF of input). After the leaf split a level net
  carries up to seventeen leaves, and on the global routes such nets add up to 46 ps of wire delay with slews of
  130 to 160 ps at the far leaf, so the registers of one branch spread by up to 63 ps (tail bank 0).
* The placement trim aims every branch at the middle of the latest one, but on the global routes the branch
  middles move by 10 to 50 ps, differently for each branch.
* The far tail branches (tail banks 2 and 3, 200 to 300 um from the gate row) reach their last repeater 30 to 65
  ps after the near ones.

Changes and figures
-------------------

.. list-table::
   :header-rows: 1

   * - run (commit)
     - change
     - tree trim: target / latest pin (ps, SS)
     - balance stage on global routes: target / latest pin
     - flow's global route: insertion / skew at SS, skew TT / FF
     - gate spread, SS
     - clock pins over 60 ps at TT
     - hold buffers, tree / global route
   * - cts-11 (route-9)
     - before
     - 341.3 (latest pin)
     - no stage
     - 392.5 / 113.6, 108.8 / ..
     - 30.2 (routed)
     - 12, worst 78.3
     - 3,310 / 539 (route-8)
   * - cts-12 (6d3d59a)
     - gates sized by load (SLVT ICGx2 to ICGx5); placement trims removed and the branches trimmed again on a
       global route, in a stage of its own
     - 311.2 / 316.5
     - 366.2 / 398.3
     - 403.0 / 116.8, 98.4 / 93.0
     - 14.8
     - 10, worst 77.8 (a FIFO register file's ``wclk``)
     - 3,153 / 810
   * - cts-13 (7ee2f51)
     - as cts-12, branch stages of 60 um, every local tree buffer sized down to the smallest that keeps 35 ps
       of slew at its loads
     - 352.2 / 357.0
     - 405.7 / 412.1
     - stopped before global route
     - ..
     - ..
     - 3,407 / ..
   * - cts-14 (eb97b14)
     - as cts-13, clock wires estimated at 22.3 ohm and 0.25 fF a micron
     - 402.3 / 411.2
     - 398.8 / 405.9
     - stopped before global route
     - ..
     - ..
     - 3,445 / ..
   * - cts-15 (422af64)
     - as cts-12 with the wire estimate of cts-14; stages of 100 um; leaves sized for their loads and level
       buffers at the centre of theirs; macro trims ahead of the end buffer
     - 370.7 / 375.4
     - 356.1 / 361.5
     - 379.8 / 108.7, 98.5 / 92.2
     - 6.3
     - 0, worst 55.9
     - 3,388 / 568
   * - cts-16 (b79965d)
     - as cts-15 without the gate row driver
     - 401.2 / 405.0
     - 361.4 / 366.7
     - 411.7 / 130.7, 116.1 / 108.1
     - 13.2
     - 1, worst 85.9
     - 3,878 / 478
   * - cts-17 (85a2354)
     - as cts-15, gate sizes read from one estimate per size, no RVT gate
     - 370.7 / 375.4
     - 372.3 / 376.7
     - 408.4 / 112.9, 101.3 / 94.8
     - 11.4
     - 2, worst 102.6 (tail bank 0)
     - 3,516 / 527

The columns "tree trim" and "balance stage" are the branch trims' own log lines (``FLW-0925``): the middle of the
latest branch that every other branch is trimmed to, and the latest clock pin. The other columns come from
``scripts/measure_clocks.tcl`` on ``5_1_grt.odb`` (``MEASURE_PARASITICS=global_route``) and the repair's own
counts (``RSZ-0032``).

What each change gave
---------------------

* Gate sizes (cts-12). The gate spread fell from 31 to 14.8 ps on the global routes and the loaded gates got
  faster, but the branch trim on the global routes alone cannot help the insertion delay, since it only adds
  delay: the latest branch middle on those routes was 366.2 ps, and the registers inside a branch spread by up to
  83 ps, so the latest pin reached 398.3 ps.
* Branch stages of 60 um (cts-13) added 36 repeaters, and the farthest tail branch reached its last repeater 35
  ps later than with 100 um. Sizing every tree buffer down kept the spread inside most branches under 25 ps, left two
  at 63 ps, and made the trees slower: the balance stage aimed at 405.7 ps. Both were dropped.
* The wire estimate (cts-14). The platform estimates clock wires with the M5 and M6 average, 15.6 ohm and
  0.174 fF a micron. On route-9's global routes the local trees' delays came out 12.9 ps later than that on
  average over the gclk branches (17.5 ps rms). 22.3 ohm a micron, the length-weighted resistance of the level
  nets' global routes, and 0.25 fF a micron fitted the mean to 0.5 ps (10.0 ps rms). With it the tree step's trim
  aimed at 402.3 ps and the global routes then gave 398.8 ps, where cts-12's estimate had missed by 55 ps.
* Leaf sizes and level places (cts-15). Only the leaves are sized (1,111 of them to BUFx8, 0.85 fF of input), the
  level buffers keep their BUFx16f and stand at the centre of their loads. With the calibrated estimate the tree
  step and the global routes now agree within 15 ps, and no clock pin is over 60 ps at TT. The spread inside a
  branch stays under 25 ps in all but three branches, which spread 45 to 52 ps on the balance stage's routes
  (tail bank 0's heads 3 and 4, lane head 2). The macro trims ahead of the end buffers took the
  SRAM and register-file clock pins from up to 77.8 ps to under 56 ps at TT.
* No gate row driver (cts-16). The root buffer drove 100 um of trunk and 13 pins itself: 201 ps of slew at the gate
  clock pins, slower gates, branches 5 ps later on the balance stage's routes than with the driver, and 411.7 ps
  and 130.7 ps on the flow's global route. It was reverted (commit d0e1a17).

* Gate sizes from proper estimates (cts-17, the configuration of the release run). The gates came out the same
  but ``cg_in``, which kept the LVT ICGx2 instead of an RVT one. The tree step and the balance stage read within 2
  and 16 ps of cts-15, but on the flow's global route the latest pin, in tail bank 0, came out 28.6 ps later than
  in cts-15, and a tail bank 0 register's clock pin reached 102.6 ps of slew at TT (55.9 ps in cts-15). The two
  runs share the placement and the tree, so this is how far the global routes of one congested bank move between
  runs whose repairs differ.

Open
----

* On cts-15's global routes gclk is still 379.8 ps and 108.7 ps at SS, against 350 ps and 80 ps. The balance
  stage's own global route gave 361.5 ps for the latest pin, and the flow's global route, with its repair, 18.3 ps
  more for the same database: the tree's buffers did not move in between (2 of 1,645 clock cells, by under 2 um),
  so the difference is in the routes themselves. A trim on one global route is therefore good to about 20 ps.
* The skew is the spread of the late arrivals (78 ps on cts-15) and the derate below the common point (about 30
  ps). On cts-15's global routes the latest pin is in a branch that spreads 39 ps (tail bank 0's head 3), and
  the slowest untrimmed branches are the far tail ones (up to 356.8 ps), to which the trims pad every other
  branch.
* The branch trim's sizing reads timing right after a cell swap, before the wires are estimated again (review L4).
  The gate sizing does not since commit 85a2354, which also leaves out the RVT gate (L5).
