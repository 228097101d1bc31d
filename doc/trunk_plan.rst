Bergamot-PSW trunk plan
=======================

This page is for the GPU top's clock team. It gives how ``gclk`` and ``fclk`` are distributed inside the block
and the arrivals measured on the release database. The clocking notes (*Bergamot-PSW clock trunk*) give the
reasons and the runs behind each choice.

Distribution
------------

``gclk`` enters at the middle of the west edge. Its root mux (an AO22x2, which selects ``scan_clk`` in shift
mode) stands on the first free sites of the pin's row with a BUFx24 root buffer beside it. The root buffer drives
about 100 um of trunk east to the gate column, where one BUFx16f drives the eleven regional gates and the two
free-running heads. The gate column stands 101 um from the west edge, centred on the pin's row: the centroid of
the L lies at 125 um, and ``cg_in`` must stay within about 100 um of the binner pins, because its enable comes
from the port in the same cycle.

.. list-table::
   :header-rows: 1

   * - gate
     - region
     - heads (local trees)
   * - ``cg_in``
     - skid buffer and input register
     - 1
   * - ``cg_ctx[0]`` to ``cg_ctx[3]``
     - context bank k and its SRAM clock
     - 2 each, and a branch to the SRAM
   * - ``cg_lane[0]``
     - encoder lane (``LANES`` = 1)
     - 7
   * - ``cg_tail[0]`` to ``cg_tail[3]``
     - packer slice and tail SRAM of bank k
     - 5 to 9 each, and a branch to the SRAM
   * - ``cg_wr``
     - burst builder, allocator, FIFO write side
     - 5, and a branch to each register file's ``wclk``
   * - none (free-running)
     - valid bits, handshakes, configuration, status, synchronisers
     - 2, from the gate column's driver

Each gate drives one head beside it for each part of its region (a region whose registers spread over more than
80 um is cut in two until each part fits), and the head drives a branch on M5 to M7 to the centre of its
registers. A branch longer than 100 um gets BUFx16f repeaters at most 100 um apart. Below each branch end the
clock tree tool builds a local tree of BUFx16f levels and leaves of BUFx8 to BUFx16f, each leaf within 20 um of
its registers and on one side of each macro. Each SRAM and register-file clock pin has a branch of its own ending in a buffer beside the pin.
The gates are sized for their loads, so that their outputs arrive together, and every branch is trimmed twice,
on placement estimates and again on a global route of the whole design, to the middle of the latest branch.
Clock nets above the leaves route on M5 to M7 at the default width, the leaves on M2 and M3.

``fclk`` enters on the south edge beside the FIFO, through its own root mux, and drives two register heads and a
branch to each register file's ``rclk``. ``scan_clk`` enters on the west edge beside ``gclk`` and reaches the
``fclk`` mux over a repeated leg.

Measured arrivals
-----------------

The figures below are from run route-13, release 1.1 (``make signoff`` at commit 1acc7af). They are the late arrivals with the 5% derates at each corner, from
``scripts/measure_clocks.tcl`` on the routed and extracted database, functional mode. The table is written by
that script (``MEASURE_TABLE``) and is not edited by hand.

.. include:: trunk_plan_table.rst

The gate outputs meet their 30 ps spread at every corner, and fclk meets its limits. gclk meets its skew limit at
SS, TT and FF (68.6, 63.9 and 62.4 ps) and misses its insertion delay at SS (376.4 against 350 ps; 402.1 ps on
route-11). The latest registers are in the context and tail banks' local trees, whose branches run from the gate
column over the tail SRAMs. The insertion delay stands open in the block's pending list.

The top must assume the insertion delays of the table at each corner; the Liberty views of the block carry the
same arrivals as clock-tree-path arcs.
