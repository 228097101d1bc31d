Bergamot-PSW trunk plan
=======================

This page is for the GPU top's clock team. It gives how ``gclk`` and ``fclk`` are distributed inside the block
and the arrivals measured on the release database. The clocking notes (*Bergamot-PSW clock trunk*) give the
reasons and the runs behind each choice.

Distribution
------------

``gclk`` enters at the middle of the west edge. Its root mux (an SLVT AO22x2, which selects ``scan_clk`` in shift
mode) stands on the first free sites of the pin's row with a BUFx12f root buffer beside it. The root buffer drives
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
The gates are sized for their loads, so that their outputs arrive together (ICGx5 for ``cg_tail[2]`` and
``cg_tail[3]``, whose branches are the longest), and every branch is trimmed three times to the middle of the
latest branch: on placement estimates, on a global route of the whole design, and on the extracted routed wires
in the post-route ECO. The trunk nets are routed along their own lines on M6 and M7 at the default width, and the
wires before the gates and those of the six far branches keep a free track on each side. The local trees route
on M5 to M7 above the leaves, the leaves on M2 and M3.

``fclk`` enters on the south edge beside the FIFO, through its own root mux, and drives two register heads and a
branch to each register file's ``rclk``. ``scan_clk`` enters on the west edge beside ``gclk`` and reaches the
``fclk`` mux over a repeated leg.

Measured arrivals
-----------------

The figures below are from run route-16, release 1.3 (``make signoff`` at commit 02eb15f). They are the late
arrivals with the 5% derates at each corner, from ``scripts/measure_clocks.tcl`` on the routed and extracted
database, functional mode. The table is written by that script (``MEASURE_TABLE``) and is not edited by hand.

.. include:: trunk_plan_table.rst

The gate outputs meet their 30 ps spread at every corner (14.2 ps at SS), and fclk meets its limits (156.8 and
30.1 ps at SS). gclk meets its insertion delay at SS (336.1 against 350 ps) and its skew at SS, TT and FF (78.6,
61.7 and 58.2 ps). The latest registers are in the tail banks' local trees, whose branches run from the gate
column over the tail SRAMs, and the skew at SS is 1.4 ps inside its limit. The arrivals come from the same
extraction as sign-off's.

The top must assume the insertion delays of the table at each corner; the Liberty views of the block carry the
same arrivals as clock-tree-path arcs.
