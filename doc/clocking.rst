Clock trunk
===========

The gclk trunk is built by ``flow/clock_trunk.tcl`` and trimmed by ``flow/cts_post.tcl``. The clock tree tool
builds only the local trees below the branch ends, and ``scripts/measure_clocks.tcl`` measures the result against
the limits of the specification (*Bergamot-PSW specification*, Clock gating and the gclk trunk). Every object is
found by query: each root mux as the only load of its clock port, the regional gates as the ICG cells on the gclk
mux output, and each region as the loads of its gate.

Structure
---------

gclk enters at the middle of the west edge and fclk on the south edge beside the FIFO. Every clock buffer is
SLVT for the insertion delay, since the first trunk, with LVT buffers, reached 431 ps at SS. The root muxes are
the LVT cells that the RTL wrappers name. The gates are the RTL's LVT ICGx2 until the tree step sizes them for
their loads (below).

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - stage
     - cell
     - place
   * - root clock mux
     - AO22x2 (RTL)
     - first free sites of the gclk pin's row, with its select inverter
   * - root buffer
     - BUFx24
     - beside the mux, driving the trunk east
   * - gate row driver
     - BUFx16f
     - middle row of the gate column, the one driver of every gate
   * - regional gates
     - ICGx2 (RTL), sized LVT ICGx2 or SLVT ICGx2 to ICGx5 for their loads
     - one column, one gate a row, centred on the gclk pin's row
   * - register heads
     - BUFx10, sized BUFx6f to BUFx16f by the trim
     - beside their gate, one for each local tree
   * - branch repeaters
     - BUFx16f, the last one sized by the trim
     - every 100 um or less along a register or macro branch longer than 100 um
   * - macro head and ends
     - BUFx6f, ends sized by the trim
     - head beside the register heads, end beside the macro clock pin
   * - local trees
     - BUFx16f levels, leaves sized BUFx8 to BUFx16f for their loads
     - built by ``clock_tree_synthesis`` below each register head or last repeater

The gate column stands at the centroid of the L in x, but no further than 100 um from the west pins, since
``cg_in`` takes its enable from the binner port. On the current floorplan the centroid lies at x = 125 um, so the
100 um rule decides, and the column stands at x = 101 um (the first free sites past the tap cells), from
y = 88.6 to 91.8 um. The gate row driver and the free-running heads take its middle row.

Each register head drives one branch, on M5 to M7, to the centroid of its registers. The tool always puts the
root buffer of a local tree at the centre of its sinks, so a branch end buffer of ours there would only stand in
series with it. A branch up to 100 um long is therefore one wire: the head's net is the branch end handed to the
tool, and the tool's root buffer ends the branch. A longer branch gets BUFx16f repeaters evenly along the line
from its head to the centroid, no more than 100 um apart, and the net of the last one (``_end``) is handed to the
tool. A region whose registers spread over more than 80 um is cut in two at the median of its longer side,
and each part again until every part fits, each with its own head and local tree. The first split, in two halves
only, took the latest gclk pin from 332 ps to 318 ps at SS and the widest local tree from 46 ps to 29 ps in run
clock-2, but left the packer halves of the tail regions and one half of the lanes 110 to 131 um wide, with local
trees that spread 38 to 49 ps (cts-4). Cut to fit, the trunk has 51 gclk register branches (run cts-5). The scan
chains follow the same parts, so that a chain crosses from one local tree to another only a few times. Each SRAM and register-file clock pin gets a branch of its own, from
the region's macro head to an end buffer beside the pin, so no macro hangs on a local tree. A macro branch longer than 100 um
gets its repeaters by the same rule. Up to run route-6 the stage length was 200 um, so no branch had one; the
branches of 140 to 200 um to the tail banks then arrived 27 to 58 ps later routed than estimated at the tree
step (runs/route-6.rst), a share that the trim cannot see. In run cts-7, 29 branches have repeaters.

The heads are BUFx10, with half the input capacitance of BUFx16f, because a tail gate drives up to nine heads:
with BUFx16f heads the gate outputs spread 56.9 ps at SS (run cts-6, against the limit of 30 ps).

fclk has the same shape: register heads and a macro head beside the mux at the south pin, a local tree for each
half of the 577 fclk registers and a branch for each FIFO read clock. scan_clk also reaches the fclk mux, 243 um
from its west pin, so that leg gets a repeater and an end buffer beside the mux.

Branch trim
-----------

The tool balances each local tree, but not the trees against one another, and a macro branch has no tree. After
the tree, ``cts_post.tcl`` brings every branch to the middle of the latest branch of its clock at SS, in
functional mode, where a branch's arrival is the middle of the late arrivals at its clock pins. No branch may
pass the latest pin of the clock as built, so the trim costs no insertion delay. LVT BUFx2 stages (about 21 ps
each) go in after a head or the last repeater of a long branch, beside the loads it drives, and ahead of a macro
end buffer, which keeps BUFx6f or more at the 25 fF clock pin (trims after it left SRAM clock pins at up to 77.8 ps
of slew at TT on route-9),
where more than half a stage is missing, and then the stage next to that buffer and the buffer itself are sized
for the best match: a head or last repeater from BUFx6f to BUFx16f, since it drives up to 100 um of branch (down
to BUFx4 until run route-6, when 34 of 51 heads ended as BUFx4 on branches of up to 200 um). The first trims
stood ahead of the heads, in the gate row, and over a hundred clock cells in 3 um kept the global router from
reaching the clock layers there (run route-2), so the trims now stand at the branch ends. There a trim drives
the branch's own wire or root buffer, so its steps are coarser (24 ps on gclk, 85 ps on fclk in run cts-4), and
the SS skew rose to 82.3 ps (cts-3) and 100.7 ps (cts-4), over the limit of 80 ps. The trim then holds the trunk again, gives the
head-to-root nets the trunk's wire rule, reads the SDC again with the tree built, and repairs timing.

Wires and layers
----------------

During the tree step every trunk and branch net has the rule ``clock_trunk``: twice the minimum width and
spacing on M5 to M7 (0.048 um on M5, 0.064 um on M6 and M7). The global router of this release could not route
the block with the rule (runs route-1 to route-3): it charged single grid cells about 200 for one rule net and
took the rule off one net per thirty iterations. ``flow/route_setup.tcl`` therefore takes the rule off every
net before global routing, and the trunk is routed at the default width and spacing. The tree step
estimates every clock wire at 22.3 ohm and 0.25 fF a micron: 22.3 ohm is the length-weighted resistance of the
level nets' global routes on route-9, and 0.25 fF fits the local trees' delays on those routes with no mean bias
(0.5 ps, 10.0 ps rms over the gclk branches, against 12.9 ps early and 17.5 ps rms with the M5 and M6 average that
the platform gives). The measurement keeps the M5 and M6 average for the tree database, so its figures there are
comparable with earlier runs. Clock nets above the leaves stay on M5 to M7, the
clock layer range that the tree step sets.

Place in the flow
-----------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - setting
     - work
   * - ``POST_TAPCELL_TCL``
     - ``clock_trunk.tcl`` places and fixes the muxes and the gates, clear of the tap cells, before global
       placement
   * - ``PRE_CTS_TCL``
     - ``clock_trunk.tcl`` builds the trunk, heads and macro branches, legalises and fixes them, sets the wire
       rule and the clock layers, and hands the heads' nets to the tool through ``CTS_ARGS``
   * - ``POST_CTS_TCL``
     - ``cts_post.tcl`` splits the leaves, sizes them and the gates, trims the branches, reads the SDC again
       with the tree built, repairs timing and legalises
   * - ``make cts``, after the tree step
     - ``clock_balance.tcl``, in a session of its own, takes the trims out, routes the design globally, trims
       the branches again on those routes and writes the tree step's database again
   * - ``SKIP_CTS_REPAIR_TIMING = 1``
     - timing repair waits for the SDC that sees the built tree

The gates are fixed before global placement so that each enable cone is placed towards its gate, which the
``cg_in`` enable window needs. The branches are built at the tree step rather than after global placement:
clocks are ideal until then, so nothing before the tree gains from them, the registers have their final places
only after the packer fence and detailed placement, and a trunk built earlier would pass through the resizer's
buffer removal and repair. The tool gets ``-clk_nets`` with every register head's net. Without the list it
buffers the trunk again, and a region behind a gate that is left out gets no tree. ``-repair_clock_nets`` is left
out, since it tries to buffer the held branch nets, and so are dummy loads, since the trim balances the trees.

Measurement
-----------

``scripts/measure_clocks.tcl`` reads the database once for each corner (SS, TT and FF), each in a session of its
own, in functional mode with propagated clocks and the 5% early and late derates. It walks each clock from its
port through the root mux, buffers and gates to every register and macro clock pin.

* Insertion delay is the latest late arrival.
* Skew is the latest late arrival less the earliest early arrival, less the derate's pessimism on the path that
  every sink shares (from the port to the gate row driver for gclk), as the timer removes it from each pair.
* The gate outputs are the late arrivals at the ICG outputs, and their spread is the latest less the earliest.
* The gated share counts gclk registers behind a regional gate.

The script fails when a tree is not built (a clock pin driven by anything but a clock buffer), when a corner
cannot be measured, and on any limit: 350 ps of insertion and 80 ps of skew on both clocks at every corner, 30 ps
of gate-output spread, and 85% of the gclk registers behind a gate. It flags figures over the design targets of
320 ps and 60 ps. It needs the platform's library lists, so it runs as an ORFS ``run`` script with
``MEASURE_ODB`` naming the database. On the placed database of run clock-2, which has no tree, it reported every
clock pin as driven by no clock buffer and exited with status 1.

Results
-------

We measured two runs with ``measure_clocks.tcl`` on their ``4_cts.odb``. Run clock-3 is the flow as intended:
the gate row fixed after the tap cells, placement, and the tree step with both hooks. Run clock-2 built only
the tree step, with the same hooks, on the placed database of run place-2, so its gates were moved into the row
at the tree step. The wires are placement estimates in both, so these are figures before routing.

.. list-table::
   :header-rows: 1

   * - run
     - corner
     - gclk insertion (ps)
     - gclk skew (ps)
     - fclk insertion (ps)
     - fclk skew (ps)
     - gate spread (ps)
   * - clock-3
     - SS
     - 331.7
     - 62.7
     - 162.9
     - 32.4
     - 6.8
   * - clock-3
     - TT
     - 259.3
     - 50.1
     - 119.5
     - 20.0
     - 4.7
   * - clock-3
     - FF
     - 225.9
     - 51.6
     - 100.0
     - 17.2
     - 3.6
   * - clock-2
     - SS
     - 318.2
     - 60.8
     - 154.7
     - 26.8
     - 7.1
   * - clock-2
     - TT
     - 250.0
     - 52.6
     - 118.1
     - 21.3
     - 5.1
   * - clock-2
     - FF
     - 217.1
     - 52.0
     - 98.8
     - 19.3
     - 4.0

In both runs 97.7% of the gclk registers (13,384 of 13,706) sit behind a regional gate, and every limit is met at
every corner. The design targets are not: in clock-3 the SS insertion delay is 11.7 ps over 320 ps and the
skew 2.7 ps over 60 ps. Clock-3 has 51 trunk cells, 103 trim stages and 25 gclk and 2 fclk local trees.

At SS in clock-3 the latest gclk pin (331.7 ps) is in lane 0's tree and the earliest (252.5 ps early, 296.0 ps
late) in tail bank 3's tree. The late arrivals spread over 36 ps, and the derate below the gate row adds the
rest of the skew. The trim left the latest pin at 324.5 ps. Sizing overshoot and the legalisation after hold
repair, which moves the tool's unfixed tree buffers, added the last 7 ps. Before the wide regions were split,
the flow of clock-2 gave 331.9 ps and 75.3 ps at SS and 77.5 ps of skew at FF.

The whole flow of run route-6 (commit f446551, regions cut to fit 80 um) gave 368.3 ps of insertion delay and
103.2 ps of skew at SS on the tree, and 417.7 ps and 145.2 ps routed and extracted, with 122.4 ps and 112.1 ps of
skew at TT and FF and 20.3 ps of gate spread. fclk met its limits (172.2 ps and 41.3 ps routed). The trim
reaches its targets mostly by sizing heads down, and 34 of the 51 gclk register heads ended as BUFx4 on branches
of up to 200 um, which lose 60 to 90 ps on the routed wire against 20 to 45 ps estimated. The context regions'
local trees, with 443 and 444 sinks, spread up to 79 ps once routed. runs/route-6.rst has the branch probe.
Run route-7 (repeaters on branches over 100 um, BUFx10 heads sized BUFx6f to BUFx16f, no BUFx4 in the local
trees) met every clock limit on the tree: 342.2 ps and 71.4 ps at SS, 29.8 ps of gate spread (run cts-7). Routed
and extracted it gave 389.3 ps and 124.2 ps at SS, 105.7 ps and 96.3 ps of skew at TT and FF, 28.8 ps of gate
spread, and fclk 170.4 ps and 40.5 ps. The branches now arrive within about 40 ps of one another; the local
trees below the branch ends spread 45 to 52 ps once routed, against about 10 ps estimated, and a routed branch
wire is still slower than its estimate (runs/route-7.rst). The routed clock nets, at the default width and partly
on M2 to M4, are what limits the trunk now.

Arrival at the regional gates
-----------------------------

Late arrivals at the ICG outputs in run clock-3, from the gclk pin:

.. list-table::
   :header-rows: 1

   * - gate
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``cg_ctx[0]``
     - 129.3
     - 99.0
     - 82.4
   * - ``cg_ctx[1]``
     - 129.7
     - 99.2
     - 82.5
   * - ``cg_ctx[2]``
     - 129.3
     - 99.0
     - 82.4
   * - ``cg_ctx[3]``
     - 129.2
     - 98.9
     - 82.3
   * - ``cg_in``
     - 122.9
     - 94.5
     - 78.9
   * - ``cg_lane[0]``
     - 126.0
     - 96.6
     - 80.4
   * - ``cg_tail[0]``
     - 129.4
     - 99.0
     - 82.4
   * - ``cg_tail[1]``
     - 128.4
     - 98.4
     - 81.9
   * - ``cg_tail[2]``
     - 128.1
     - 98.2
     - 81.8
   * - ``cg_tail[3]``
     - 129.0
     - 98.9
     - 82.4
   * - ``cg_wr``
     - 127.8
     - 98.1
     - 81.8

The gates differ only in their loads (one head for ``cg_in``, up to two heads and a macro head for the others),
so ``cg_in`` is the earliest.

Leaves
------

The global router keeps clock nets on M5 to M7 only above the leaves of the local trees, and lays the leaf nets
on M2 and M3, which have two to four times the resistance per micron of M5 and M6. The tree builder's leaves
reached up to 50 um across their registers, and some leaf buffers stood 20 um from their registers, so routed
leaves gave 139 clock pins over the 60 ps slew limit at TT (route-7 and route-8). After the tree,
``cts_post.tcl`` cuts every leaf wider than 20 um in two along its longer side, gives the far half a copy of the
leaf buffer driven from the same net, and sets every leaf buffer at the centre of its registers, so the wire
that this adds lies above the leaf, on the clock layers. On the global routes of run cts-11 that left 12 clock
pins over 60 ps at TT (149 before), the worst a tail SRAM's clock pin at 78.3 ps.

A leaf narrower than 20 um can still have registers on both sides of a macro. Its buffer cannot stand between
them, and the wire to the far side goes round the macro on M2 and M3. On route-10 one such leaf of tail bank 0
(19 um across the SRAM, its BUFx8 on the east side) gave its two west registers 92.2 ps of clock slew at TT, the
only clock pins over the limit at sign-off. Since commit 02a1f47 ``cts_post.tcl`` also splits every leaf whose
registers stand west and east of a macro beside it, or south and north of it, until each part is on one side
(7 leaves on route-10's database).

Routed behaviour
----------------

``scripts/measure_clocks.tcl`` also reads a globally routed database on its global-route parasitics
(``MEASURE_PARASITICS=global_route``). On route-8 it gave 396.2 ps of insertion delay and 116.3 ps of skew at SS
there, against 389.9 ps and 125.8 ps extracted after detailed routing, so the routed trunk can be judged about
20 minutes after the tree step. On the global routes the branch buffers move by 5 to 10 ps from their
placement estimate, but the local trees below them by 10 to 50 ps, differently for each branch, so the branch
middles that the trim had brought within 27 ps spread from 313 to 392 ps at SS (cts-11).

Since commit 6d3d59a the second trim is a stage of its own (``flow/clock_balance.tcl``), run by ``make cts``
after the tree step in a session of its own, which writes the tree step's database again. It takes out the
placement trims, routes the whole design globally as the flow's global route does (no wire rule, clock nets on
M5 to M7), and trims every branch again on those routes, with an incremental global route of the changed nets
after each round. The flow's global route then starts afresh from that database, so its repair sees no
incremental state (the ``EST-0104`` of the two earlier trials in the global route's hook).

Gate sizes and leaves
---------------------

The gates differ in their loads: ``cg_in`` drives one head and a tail gate up to nine heads and a macro head, so
at one size their outputs spread 31 ps at SS on route-9's global routes. After the leaf split, ``cts_post.tcl``
gives every gate the size whose delay comes nearest that of the slowest gate at the largest SLVT size: the LVT
ICGx2 of the RTL or an SLVT ICGx2 to ICGx5. The ICG's clock pin has the same capacitance at every size, so the
driver sees no change. All gates take one size at a time and the wires are estimated again before their delays
are read. RVT is left out, because its enable setup (72.6 ps on ``cg_in``) exceeds the 52 ps of the ``cg_in``
budget.

The tree builder makes every local tree buffer a BUFx16f, whose input takes 2.34 fF. After the leaf split a
level net carries up to seventeen leaves, and on the global routes such nets added up to 46 ps of wire with slews
of 130 to 160 ps at the far leaf. Every leaf is now sized to the smallest of BUFx8, BUFx10, BUFx12f and BUFx16f
that keeps 35 ps of slew at its clock pins at SS (BUFx8, 0.85 fF of input, for 1,111 leaves of cts-15), and every
level buffer keeps its BUFx16f and stands at the centre of its loads.

runs/cts-12.rst has the probes and the six runs behind these changes (cts-12 to cts-17), including two that were
dropped: branch stages of 60 um, and every tree buffer sized down.

Where the delay went on route-11
--------------------------------

``scripts/clock_paths.tcl`` traces gclk stage by stage at SS with the 5% derates. On route-11's routed design,
with its sign-off SPEF, the latest pin is in tail bank 0 and the earliest in tail bank 3 (runs/clock-1.1.rst has
the full listing, every region's latest pin and every branch):

.. list-table:: route-11, SS, late arrival (ps)
   :header-rows: 1

   * - stage
     - latest pin, ``cg_tail[0]`` head 4
     - earliest pin, ``cg_tail[3]`` head 3
     - slowest untrimmed branch, ``cg_tail[3]`` head 5
   * - root mux, root buffer, 100 um trunk, gate row driver
     - 102.8
     - 103.0
     - 103.0
   * - gate
     - 34.2
     - 38.0
     - 38.4
   * - head and branch stages, with their wires
     - 66.1 (2 stages)
     - 115.6 (3 stages)
     - 104.1 (2 stages)
   * - trim stages
     - 110.0 (5 stages)
     - none
     - 40.1 (1 stage, behind 99 ps of slew)
   * - local tree, root to clock pin
     - 89.0 (root net 22 loads, 79 ps slew)
     - 63.0
     - 89.1
   * - clock pin
     - 402.1
     - 319.7
     - 374.7

* Almost every branch carries three to seven trim stages of about 20 ps. The balance stage trimmed them to 375 ps
  on its global route, and routing then moved the branch middles from 326.8 to 386.0 ps. The latest pin sits
  behind five trims that the routed wires did not need.
* The far tail branches run about 200 um from the gate column in two stages of 82 to 104 um along the line. Routed,
  those wires are 110 to 154 um long, with 78 to 117 ps of slew at their ends and 22 to 38 ps of wire delay, and a
  trim stage behind such a wire takes 38 to 42 ps instead of 20.
* The root nets of two tail bank 0 trees carry 17 and 22 loads, because every leaf split adds a load one level up.
  Their registers spread 32 and 35 ps, the most of any branch.
* In the tail corner (x 103 to 240 um, y 0 to 93 um) the branch nets run 91% on M5 to M7, the level nets 91% on M5
  and M6, and the leaves 98% on M2 and M3, all of them 20 um or less across. The exceptions are the slow ones: the
  12 branch nets there with over 60 ps of slew include ``clock_cg_tail_1_head_7_end_out``, with 36 um of its
  153.6 um on M2 to M4.

Trim on the routed wires
------------------------

The table shows the overrun below the gates: trim stages that the routed wires did not need, long branch
stages, and two crowded trees. The first change therefore trims on the wires that ship. The ECO trims every
branch again on the extracted routed design, before its timing repair (``routed_trim`` in
``flow/clock_branches.tcl``, called from ``flow/eco.tcl``):

* A branch's floor is its middle with every trim stage but the first taken out. The target is the latest floor,
  and every branch aims at it, but no branch's latest pin may pass the latest floor's.
* Stages are taken out or added only at the load end of the chain, beside the tree root or macro end buffer, so
  the long branch wire keeps its load pin. The stage next to the load is then sized for the best match. The first
  stage keeps its cell (below).
* A branch without a stage gets its first one on the wire's load pin. The timer then loses that wire's parasitics,
  so the trim adds its delay back and times the stage with the wire's slew.
* A swap of the first stage makes the incremental global route drop the wires of that stage's nets, and the ECO
  routes them again. ``FLW-0964`` names them. ``ECO_TRIM_FIRST_STAGES=1`` lets the trim size first stages too,
  which puts the fastest first stage into each floor and lowers the target by 15.8 ps on route-11 (351.0 against
  366.8 ps), but sends 64 branch wires back to the router.

On route-11 the routed trim with first stages sized took the gclk insertion delay at SS from 402.1 ps to 360.6 ps
and the skew from 114.2 ps to 74.3 ps (runs eco-7 and eco-9); with every first stage kept, to 376.4 ps and
68.3 ps (eco-8). The skew then meets the limit at SS, TT and FF. The insertion delay does not. It is set by the
slowest far tail branch as routed, ``tail_3_head_5_end``.

Sign-off's timing groups then missed hold at FF: by 7.9 ps on 48 writes into tail bank 3's SRAM in eco-9, whose
branch wire was routed again after the trim and landed 25 ps early, and by 1.6 ps on one scan input in shift in
eco-8, whose port budgets moved with the trim after the repair had chosen their reference register. Both misses
come from a repair that never saw the wires that ship, so the ECO now repairs again after its route
(``flow/eco_round.tcl``): the routed result is extracted, the constraints are read over that extraction, so that
the port budgets choose their reference registers on the trimmed clock as routed, setup, hold and slew are
repaired with the first repair's margins, and the nets that changed are routed among the kept wires. make repeats
the round until one changes no net, at most three times (``ECO_ROUNDS``). A round whose route fails leaves the
route before it in place, because a route of every net would move the clock wires that the trim balanced. The
trim is part of the default ECO again, and ``ECO_ROUTED_TRIM=0`` leaves it out.

The first trial of the rounds (run eco-11, first stages sized) showed both why the rounds are needed and why the
first stages are now kept. Its first repair round read exactly sign-off's hold of eco-9 on the routed wires
(-7.9 ps at FF) and put 100 hold buffers on the write data of tail bank 3's SRAM, but the route of those changes
among the kept wires west of that SRAM left 88 violations after two passes. With the first stages kept, no
branch wire but one is routed again, and the round has only the port budget's reference register to answer
(run eco-12, runs/clock-1.1.rst).

Route-12, a whole ``make signoff`` with this ECO, gave 376.4 ps of insertion delay and 68.6 ps of skew at SS,
63.9 ps and 62.4 ps of skew at TT and FF, with a gate spread of 13.4 ps. Its first repair round mended the one
hold miss with one buffer, the second found nothing, and every timing group of sign-off passed (setup +3.3 ps,
hold +3.1 ps; runs/route-12.rst). Route-13, release 1.1, repeated those figures with the trim stages' supplies
connected, and ``signoff run`` passed every group (runs/route-13.rst).

Faster far branches: a trial
----------------------------

Run cts-19 rebuilt the tree from route-11's placement with four changes aimed at the far tail branches: branch
stages of 70 um instead of 100 um, stage places along the line or, where that put a stage on a macro, along x or
y first, a level split (a tree buffer above the leaves with more than 12 loads is split like a leaf, and a
crowded root gets a level of two buffers below it), and SLVT root muxes. The balance stage's target fell from
375.0 ps to 349.0 ps on its global route, but routed the far branches came out slower, not faster:
``tail_2_head_6_end`` took 22.3 and 24.9 ps of wire on two 66 um stages, whose routes ran 104 and 110 um with 22
and 77 um on M2 to M4. Its floor set the routed trim's target at 377.6 ps.

The four changes are in ``flow/clock_trunk.tcl`` and ``flow/cts_post.tcl`` behind ``CLOCK_TREE_FAR_BRANCHES=1``,
so that they can be tried again together with clock nets routed first (below). The setting is off by default,
and the tree step then builds route-11's tree exactly: from route-11's placement it wrote the same tree-step
database, and with the setting on it rebuilt cts-19's, cell for cell (run record Clock 1.1, section Far branches
on the main line). Note that make does not track the setting, so the tree step's database must be removed before
the setting is changed in a build folder.

The trial shows what limits the far branches: in the corner between the FIFO register files and the tail SRAMs
the router takes clock wires down to M2 to M4 where the signal nets crowd M5 to M7. Route-11's tail corner
averages hide it (81% of the branch wire on M5 to M7), but the slowest branch wires are the ones that went down:
``clock_cg_tail_1_head_7_end_out`` on route-11 (18.6 um of M2 in 153.6 um) and
``clock_cg_tail_2_head_6_end_out`` on cts-19 (76 um of M2 to M4 in 110 um).

We weighed two other changes and left them out:

* **Gates nearer their regions on an ungated spine.** The far path would still pass three cells over the same
  200 um (spine buffer, gate and head against gate, head and repeater), so it saves no delay, while each moved
  gate leaves its enable cone and the shared driver that holds the gate outputs together.
* **A wider channel in the tail corner.** Moving a tail SRAM or the FIFO register files reopens the floorplan,
  grid and IR checks, and the layer data above point at the clock wires' routes rather than at the channel width.

Clock nets routed first is the next change. The detailed router on route-11's global route, with every signal
net held back (made special, its guides cleared), took 7.5 minutes for its first pass over the 1,734 clock nets
and left 2,733 violations, so routing the clocks, trimming them and routing them again adds about an hour a run.
It is the one candidate that keeps the far branch wires on M5 to M7 against the signals.

Far branch wires routed first: the plan
---------------------------------------

The routed trim leaves the target at the floor of the slowest far tail branch, and four far tail branches have
floors within 13 ps of it (routed trim on route-11's database, run eco-11):

.. list-table:: routed trim floors at SS, route-11's database (ps)
   :header-rows: 1

   * - branch
     - floor
     - what sets it on route-11
   * - ``tail_3_head_5_end``
     - 351.0
     - second branch wire 32.2 ps for 104 um along the line, 99 ps of slew at its end, its one stage 40 ps
   * - ``tail_1_head_7_end``
     - 349.8
     - last branch wire routed 153.6 um for 87 um along the line, 36 um of it on M2 to M4
   * - ``tail_2_head_6_end``
     - 343.9
     - last branch wire routed 133.3 um for 98.8 um, 12.9 um of it on M2 to M4
   * - ``tail_2_head_4_end``
     - 338.1
     - last branch wire routed 145.9 um for 99.1 um, a detour on M5 to M7
   * - ``tail_3_head_3_end``, ``tail_0_head_3_end``
     - 326.8, 325.5
     - the next floors

The latest pin ends 8 to 10 ps above the target (eco-7: target 351.0 ps, latest pin 360.6 ps), so an insertion
delay of 350 ps needs a target of about 340 ps, and the first three floors must each come down by 10 ps or more.
The first wire of ``tail_3_head_5_end`` shows what a far branch wire costs when it stays on its line: 101 um on
M5 to M7 in 14.4 ps, with 51 ps of slew at its end. The slow wires are already slow in the global route, so
routing them first in detail on the same guides gives the same wires (review F2): ``tail_1_head_7_end_out`` has a
153.3 um guide for 87.4 um of distance, and the clock-first probe laid 34,505 um of clock wire against 34,484 um
routed with the signals. The change therefore has four parts:

* **Global routes along the line.** The 118 nets driven by trunk cells (root, gate row, heads, repeaters, branch
  ends, macro branches; 7.7 mm of wire on route-11, 92 of them over 50 um) and the three clock port nets get
  guides written along their planned lines on M5 to M7 before the signals are routed globally. The 1,301 tree nets
  and the 299 trim nets stay with the signals: the trim nets are 2.6 um or less, and the tree nets in the tail
  corner already run 91% on M5 and M6. The first check is at global route: guide length at most 1.1 times the
  distance on the six far wires.
* **Those nets routed first.** A session routes only them in detail, with every other net held back, and the
  flow's detailed route then routes the rest around their kept wires, as the ECO route does, with the signal
  guides restored from the global route and the kept nets' guides cleared (review F5).
* **First stages sized at the tree step.** The routed trim probes and resizes each chain's first stage inside the
  ECO's incremental global route, which drops the wires of the swapped cell (review F1). The first stage of
  each long branch is therefore sized at the tree step (``BUFx6f`` in SLVT is the fastest on all six far
  branches), a long branch without a stage gets its first one there, and the trim leaves first stages alone.
* **Hold before the full route.** The gain is wire delay and reaches FF almost whole, so 21 endpoints a clock
  would fall below zero hold at FF on route-11's ECO database (review F4). Hold at FF is repaired on the
  extracted clock-first wires before the full route, and the ECO's repair rounds follow as now.

Expected gain, per branch, is its floor less the excess of its last wire and about 4 ps of slew in the stage
behind it (review F3): ``tail_3_head_5_end`` 327 to 330 ps, ``tail_1_head_7_end`` about 320 ps,
``tail_2_head_6_end`` 330 to 332 ps. With all four far wires on their lines the target is about 331 ps and the
latest pin 339 to 342 ps. If ``tail_2_head_6_end`` keeps its route, the latest pin stays at 352 to 354 ps, so the
attempt is judged wire by wire as well as on the measured insertion delay. The level split of run cts-19
(``CLOCK_TREE_FAR_BRANCHES``) would give the two crowded tail bank 0 roots a level below them; it spreads their
registers less but moves no floor, so it is left for skew.

Risks: the detailed router may rip up a kept clock wire where a violation needs it, so the attempt counts the kept
nets whose wires changed; the ECO's fallback route (``ECO_ROUTE_ALL=1``) routes every wire again and must leave the
kept clock nets out (review F6); and the first session's time and memory are not yet measured (the probe's first
pass: 6.75 minutes, 20.9 GB).

Trunk wires along their lines: the attempts
-------------------------------------------

``CLOCK_LINES=1`` runs ``flow/clock_lines.tcl`` between the global and the detailed route. It sizes the first
stage behind every branch wire of 70 um or more to ``BUFx6f`` in SLVT and writes each trunk net's guides along
its line: M6 along the driver's row of grid cells, M7 along each load's column, three cells wide, with a via
stack at each pin. It was off by default until lines-3 (below), and release 1.1 was built without it.

Two parts of the plan above changed on the way. Routing the trunk nets alone first reached 0 violations in
7.3 minutes, but the router stopped with ``DRT-0300`` while it wrote back the access points of the nets held
back as special nets, so the trunk nets are routed with every other net in the flow's one detailed route and
follow their written guides there. Hold was not repaired before the full route: on lines-1 the ECO's repair met
hold on its view of the routed wires with one buffer, but sign-off's slack group found an output budget in
shift mode 3.7 ps short on eight AXI outputs (runs/clock-1.1.rst).

On lines-1 every far branch wire ran along its line (``clock_cg_tail_1_head_7_end_out`` 154.7 um routed on
route-11, 86.7 um now, for 87 um of distance) and the routed trim aimed at 347.7 ps with every first stage kept.
But the signal wires routed beside the root wire took its coupling from 4.9 to 11.4 fF, so every gate output
came 8.5 ps later, and the ECO's result read 357.0 / 71.0 ps at SS. Lines-2 gave the single-load trunk nets the
trunk's double width and spacing rule for the detailed route, and its route did not converge: 8,346 violations
after two passes, 3,155 of them ``Rect Only`` on M5 where the rule's 48 nm wires meet the pin stacks. The next
form keeps M5 at its minimum width and widens only the spacing; it has not run. Both attempts of the plan have
now run.

Release 1.2: the plan
---------------------

Release 1.2 starts from lines-1. Its ECO result (the measurement's 357.0 ps) was read stage by stage with
``scripts/clock_paths.tcl`` at SS, and each change below was first tried as a cell swap on that database with its
extracted wires, reading the routed trim's floors again (a floor is a branch's middle with every trim stage but the
first taken out, and the trim aims every branch at the highest floor). The latest pin,
``g_bank[0].u_context.open_values[63]`` at 357.0 ps, sits on ``cg_ctx_0_head_3``, whose local tree spreads over
20.6 ps and whose middle the ECO route left 1.5 ps above its aim. The target itself is set by the floor branch
``tail_3_head_5_end``:

.. list-table:: the floor branch's latest pin at SS on lines-1's ECO result (ps)
   :header-rows: 1

   * - stage
     - cell
     - cell delay
     - wire delay
     - arrival
   * - root mux ``u_gclk_mux.u_mux``
     - AO22x2, LVT
     - 29.8
     - 0.1
     - 30.6
   * - root buffer ``clock_gclk_root``
     - BUFx24, SLVT
     - 26.5
     - 19.1 (100 um)
     - 76.2
   * - gate row driver ``clock_gclk_driver``
     - BUFx16f, SLVT
     - 32.2
     - 3.0
     - 111.5
   * - gate ``cg_tail[3]``
     - ICGx2, SLVT
     - 36.3
     - 2.2
     - 150.0
   * - head ``clock_cg_tail_3_head_5``
     - BUFx10, SLVT
     - 31.3
     - 19.6 (101 um)
     - 200.9
   * - branch end ``clock_cg_tail_3_head_5_end``
     - BUFx16f, SLVT
     - 27.8
     - 17.7 (104 um)
     - 246.5
   * - first stage
     - BUFx6f, SLVT
     - 21.8
     - 0.2
     - 268.4
   * - local tree, three levels
     - BUFx16f, BUFx16f, BUFx8
     - 78.2
     - 9.8
     - 356.3

Two things stand out. The three long wires each take 18 to 20 ps, and signal wires routed beside them give them
most of their capacitance: the root wire 11.4 of 20.9 fF, the branch wires 14.1 of 20.5 and 12.8 of 20.2 fF
(route-11's root wire, with no signal wire beside it, had 4.9 fF). And the gate, an ICGx2 that drives every
head of tail bank 3, takes 36.3 ps with 55 ps of slew at its output. The next floors are far tail branches too:

.. list-table:: the highest floors at SS on lines-1's ECO result (ps)
   :header-rows: 1

   * - branch
     - floor
     - half spread
     - latest pin
     - branch end from the gate row
   * - ``tail_3_head_5_end``
     - 348.4
     - 7.9
     - 356.3
     - 207 um
   * - ``tail_3_head_3_end``
     - 346.1
     - 6.6
     - 352.7
     - 210 um
   * - ``tail_2_head_6_end``
     - 344.8
     - 5.6
     - 350.3
     - 202 um
   * - ``tail_2_head_4_end``
     - 336.3
     - 10.1
     - 346.5
     - 197 um
   * - ``tail_0_head_4_end``, ``tail_1_head_7_end``
     - 313.7, 325.1
     - 15.1, 2.7
     - 328.9, 327.9
     - 111, 180 um

The changes, and the latest pin that each gave in the swaps on lines-1's database:

.. list-table:: expected effect at SS, from swaps on lines-1's ECO result (ps)
   :header-rows: 1

   * - change
     - latest pin
     - gain
   * - none
     - 356.3
     -
   * - root mux in SLVT (same footprint)
     - 350.6
     - 5.7
   * - and root buffer BUFx12f in place of BUFx24, which loads the mux
     - 345.8
     - 10.5
   * - and ICGx5 in SLVT for ``cg_tail[3]`` and ``cg_tail[2]``, the gates of the far branches
     - 335.6
     - 20.7
   * - a free track beside the 16 pre-gate and far branch wires alone (coupling scaled by 0.43)
     - 329.1
     - 27.2
   * - all of the above
     - 309.6
     - 46.7

Larger heads, branch ends, first stages or gate row driver did not help: each loads the long wire or the gate
ahead of it, and moved the latest pin by 0 to +6 ps. The far branches are the six whose end lies 170 um or more
from the gate row (``tail_3_head_3``, ``tail_3_head_5``, ``tail_2_head_6``, ``tail_2_head_4``,
``tail_1_head_7``, ``tail_1_head_5``); ``cg_tail[1]`` is already an ICGx5. The spacing figure is an estimate,
since a swap cannot reroute a wire: the coupling of the spaced nets was scaled by 0.43, the ratio of the root
wire's coupling on route-11 to that on lines-1. The rule keeps only the next track free on M6 and M7, at the
minimum width, since the kit allows only the widths of its width table and rectangular shapes, which lines-2's
double width broke on M5. The sizing alone reaches the aim of 340 ps with 4 ps to spare, the spacing alone with
11 ps, so the plan does not rest on the estimate.

The sizing and the spacing run in ``flow/clock_lines.tcl`` after the global route (``CLOCK_LINES=1``). The fourth
change is the ECO's: each repair round now first repairs hold in shift mode at FF, in a session with the FF
corner alone and sign-off's shift constraints (``flow/eco_shift.tcl``). OpenSTA passes no clock through an ICG
whose SE pin is held at 1, so with the shift mode's case on ``scan_en`` that session chose its port budgets'
reference register on the fclk tree, 50 ps early; ``scan_en`` is left free there, and both the D and the SI
paths are timed. On lines-1's ECO result the session read output hold at -3.7 ps on eight AXI outputs, as
sign-off did (and +21.6 ps from ``bin_valid[1]`` to the skid buffer, as sign-off did), where the functional
round had read +2.3 ps; its repair put in 26 hold buffers and ended at +3.2 ps.

Lines-3 ran the plan on a copy of route-13's global route (runs/clock-1.2.rst). The routed trim's target fell
from lines-1's 347.7 ps to 314.6 ps, the ECO's result read 328.1 ps of insertion delay at SS and 72.5, 64.3 and
59.8 ps of skew at SS, TT and FF, with the gate outputs within 14.1 ps, and the sign-off groups of slack, clocks,
electrical, corners and parasitics passed, output hold in shift included. The measured latest pin came 8.1 ps
above the trim's view, because the ECO's incremental route stopped with ``DRT-1231`` on a pin that the ECO had
not touched and make's fallback routed every signal net again. ``CLOCK_LINES`` is on by default since then.

Release 1.2 (run route-14, ``make signoff`` on a clean clone of commit abe2364) built this flow from synthesis.
Its routed trim gave lines-3's figures, its ECO route met the same ``DRT-1231`` and routed clean through the
handler in 35.1 minutes, and the first repair round found nothing to change in either mode. It measured 324.2 ps
of insertion delay at SS (258.8 at TT, 224.6 at FF), skew of 69.5, 60.6 and 56.3 ps, and gate outputs within
14.6 ps, with SIGNOFF PASS (runs/route-14.rst).

Local tree split
----------------

Route-15, the same flow on the mended RTL, read 355.4 ps and 100.9 ps of skew at SS (runs/route-15.rst). Its
tree builder had made four local trees whose first net drives four to eight BUFx16f over about 60 um, with 30
to 41 ps from the driver to the last load at SS and up to 124 ps of slew, so those branches spread by 52 to 68 ps.
The routed trim centres a branch on its target, which put their latest pins 30 ps above it.

The ECO now starts by splitting every clkbuf net with four or more loads and over 20 ps of wire at SS
(``flow/eco_split.tcl``): a copy of the driver beside it takes the far half of the loads, split along the longer
side of their box, and the changed nets are routed before the extraction that the routed trim reads. On
route-15's base variant it split eight nets, the four branches then spread by 7.9 to 33.0 ps, and release 1.3
(run route-16) measured 336.1 ps of insertion delay at SS and 78.6, 61.7 and 58.2 ps of skew at SS, TT and FF
(runs/route-16.rst). The split costs one more incremental route, 26 minutes on route-16.

Open points
-----------

* The ECO's incremental route can stop with ``DRT-1231`` on a pin that the ECO did not touch (lines-3 and
  route-14, the same seal queue pin). The route then releases that pin's net and starts again; in route-14 that
  routed clean in 35.1 minutes, and the repair round after it found nothing to change.
* The routed trim with first stages sized (``ECO_TRIM_FIRST_STAGES=1``) sends 64 branch wires back to the router,
  and its repair round's route did not converge beside tail bank 3's SRAM (eco-11).
* Hold repair after the tree adds about 3,400 buffers, most on scan paths between regions.
