Bergamot-PSW integration notes
==============================

These notes are for the GPU top. The ports and formats are in *Bergamot-PSW interface*; the plan is in
*Bergamot-PSW specification*.

Clocks and resets
-----------------

- ``gclk`` comes from the GPU clock controller at 900 MHz on the west edge, ``fclk`` from the memory fabric at
  700 MHz on the south edge, and ``scan_clk`` at 100 MHz on the west edge. ``gclk`` and ``fclk`` have no phase
  relation. The limits on their frequencies are in the interface's port table.
- Port budgets are measured from the mean clock arrival at the block's port registers. The Liberty view of the
  block carries the arrival of each clock, so the top balances its own tree against it.
- ``g_rst_n`` and ``f_rst_n`` are asynchronous and active low, each at least four cycles of its own clock. The
  fabric's side of the AXI port must be reset with ``f_rst_n``, because bursts in flight are abandoned. A full
  reset holds both low together for at least eight ``fclk`` cycles.
- After ``g_rst_n`` the block starts a new epoch with the registers at their reset values; the command processor
  writes the configuration again before it sends records.

Binner link
-----------

- Two records a beat on a valid/ready link; a beat is held until it transfers. ``bin_ready`` is a register, so
  the binner may see it one cycle late; the block keeps two beats of skid.
- Full rate needs the traffic to meet the throughput condition of the interface note. Traffic outside it is
  still correct, only slower.
- Configuration records and the flush record travel in order with the records.

Command processor
-----------------

- Set ``HEAD_BASE``, ``HEAP_BASE``, ``HEAP_BUDGET``, ``HEAP_END`` and ``SIZE_LIMITS`` before the first records of
  an epoch. Leave room between the budget and the heap end for the records that arrive while the flush request
  travels to the binner: at two records a cycle and 2:1, about 12 bytes a cycle, and up to 256 bytes for
  every bin opened in that time.
- On ``cp_flush_req`` send a ``FLUSH`` record on the binner link. ``FLUSH_DONE`` of the previous flush stays set
  until the new ``FLUSH`` record takes effect, which is only after every record ahead of it has been placed, and
  that waits for the fabric. Clear ``FLUSH_DONE`` with ``STATUS_CLEAR`` when the reader of an epoch starts, and
  take ``FLUSH_DONE`` as the next flush's only after it has read 0. Every write before the flush has then
  received its response.
- The next epoch reuses the heap from ``HEAP_BASE``. To read one epoch while the next one is written, point
  ``HEAP_BASE`` and ``HEAD_BASE`` at a second buffer with configuration records right after the flush.
- After ``OVERFLOW`` alone the epoch is readable, with the dropped records missing. After ``DATA_LOST`` or
  ``AXI_ERROR`` a write may be missing and old memory contents may stand where a chunk or a link word belongs, so
  the epoch must not be read. Clear the bits with ``STATUS_CLEAR``.

Memory fabric
-------------

- One AXI ID, in-order write responses, 16-byte beats, INCR bursts of 1 to 16 beats inside one block.
- The block expects no response ordering beyond AXI's same-ID rule, and it never repeats a write.
- Full rate needs ``axi_awready`` and ``axi_wready`` high; a stalled fabric fills the FIFO and then holds the
  binner link.

Test
----

- Scan shift runs at 100 MHz with ``scan_mode`` and ``scan_en`` high. ``scan_mode`` selects ``scan_clk`` at both
  clock roots, holds the reset synchronisers out of reset and must be static while shifting. Chains 0 to 6 are on
  gclk registers and chain 7 on fclk registers. The chains invert, because the scan flops have only an inverting
  output.

Port budgets
------------

The budgets are the specification's, counted from the mean clock arrival at the block's registers of the clock
named (the reference register of each view's constraints, under Constraints below). Hold budgets are 0 everywhere.

.. list-table::
   :header-rows: 1

   * - ports
     - func: clock, max budget (ps)
     - shift: clock, max budget (ps)
   * - ``bin_valid``, ``bin_rec0``, ``bin_rec1`` (inputs)
     - ``gclk``, 450
     - ``scan_clk``, 4000
   * - ``bin_ready`` (output)
     - ``gclk``, 500
     - ``scan_clk``, 4000
   * - ``cp_flush_req``, ``cp_status`` (outputs)
     - ``gclk``, 390
     - ``scan_clk``, 4000
   * - ``axi_awready``, ``axi_wready``, ``axi_bvalid``, ``axi_bresp`` (inputs)
     - ``fclk``, 640
     - ``scan_clk``, 4000
   * - AXI outputs
     - ``fclk``, 570
     - ``scan_clk``, 4000
   * - ``scan_mode``, ``scan_en``, ``scan_in[0]`` to ``scan_in[6]``
     - ``gclk``, 450 (static in this mode)
     - ``scan_clk``, 4000
   * - ``scan_in[7]``
     - ``fclk``, 450 (static in this mode)
     - ``scan_clk``, 4000
   * - ``scan_out[0]`` to ``scan_out[6]`` / ``scan_out[7]``
     - ``gclk`` / ``fclk``, 500
     - ``scan_clk``, 4000
   * - ``g_rst_n`` / ``f_rst_n``
     - pin to synchroniser within 1111 / 1428 ps, no hold
     - ``scan_clk``, 4000

In shift mode the reference register of ``scan_clk`` lies on the gclk trees, about 50 ps after the fclk
registers that drive the AXI outputs, so hold at those outputs is the closest budget of the mode (route-10 missed
it by up to 5.4 ps at FF before the flow's constraints carried the shift budgets).

Resets at the ports
-------------------

*Bergamot-PSW interface*, section Resets, gives the full behaviour. At the ports:

- ``g_rst_n`` low: ``bin_ready`` falls at once, through the asynchronous clear of the reset synchroniser, and
  ``cp_flush_req`` and ``cp_status`` clear with the synchronous resets.
  ``bin_ready`` stays low through the 256-cycle clearing sweep after the release. Bursts already handed to the
  fclk side still complete on AXI.
- ``f_rst_n`` low: ``axi_awvalid``, ``axi_wvalid`` and ``axi_bready`` fall at once, and bursts in flight are
  abandoned. The gclk side holds its pipeline until the fclk side is out of reset, so the binner link stalls,
  and ``DATA_LOST`` is set in ``cp_status``.
- In the first cycle after either reset ends, no transfer is accepted until the block raises ``bin_ready`` or
  the AXI valids.

Physical
--------

- The outline is an L: the north-east notch is left for the binner's vertex cache and carries no pins, rows or
  routing. Pins are on the west edge (binner link, command processor, scan, ``gclk``, ``scan_clk``, ``g_rst_n``)
  and the south edge (AXI, ``fclk``, ``f_rst_n``).
- Signals use M1 to M7. M9 carries the block's supply pins; the top connects its grid to them.
- The static drop limit of the block's own grid is shared with the top's grid, since their drops add.

Power and IR drop
-----------------

On the sustained workload of the testbench (two records a cycle for 5.8 us, ``gclk`` at 900 MHz and ``fclk`` at
700 MHz, TT) the block draws 79.9 mW (sign-off's ``power`` on route-16, release 1.3). Of the same total on
route-11, 50.2 mW were the macros and 11.0 mW the clock network. The activity comes from a simulation without cell delays, so glitch power is not in it.

The static drop of the block's own grid is 2.23% on VDD and 1.65% on VSS of the 3% limit, fed at the block's M9
pins (sign-off's ``ir`` on route-16; route-11 read the same, worst at the FIFO's register files). The top's grid may therefore add at
most 0.77% on VDD and 1.35% on VSS at the block's pins, since the two drops add.

The SRAM and register-file views are typical only, and their power comes from those views and from the 3 mW a
context or tail macro and 2 mW a FIFO macro that the specification gives. Every figure that rests on them is an estimate: the macro paths in
the timing views and sign-off slacks (derated by 10% either way at every corner), the macro power and the IR
drop near the macros.

Hand-off views
--------------

``make views`` writes the hand-off views of the signed variant's final database (``6_final.odb`` and the flow's
``6_final.gds`` of the post-route ECO) into ``build/views/``. ``VIEWS_ODB`` and ``VIEWS_GDS`` select another
database. Each mode and corner gets its own OpenROAD session with only that corner's libraries loaded, and each session
writes the mode's timing model, the early and late arrival at every output, and the mode's constraints.
``flow/views_min.py`` then writes the min library beside the model from those arrivals. With several corners
loaded, the fast model would get the slow clock-to-output, and OpenSTA would time the FF cells with the arcs of the
SS library where the two releases differ (STA-1111), which moved hold at FF by 2.8 ps. The first session also
extracts the SPEF and writes the abstract and the netlists. ``flow/scan_chains.tcl`` then writes the chain list,
and ``flow/views_gds.py`` copies the GDS. The target fails if a file below is missing or empty. With
``VIEWS_CORES=4`` it took 8 minutes on route-11's ECO database at commit c967c9d. The sessions log to ``views_*.log``
beside the flow's own logs, and the arrivals are kept in ``build/flow/views_*_arrivals.txt``.

.. list-table::
   :header-rows: 1
   :widths: 32 40 28

   * - file
     - contents
     - made by
   * - ``bergamot_psw.gds``
     - layout, with the SRAM and register-file cells empty as in the kit
     - the flow's merged GDS, read and written by KLayout
   * - ``bergamot_psw.lef``
     - abstract: outline, pins, the L obstructed on M1 to M8, the notch free
     - ``write_abstract_lef``
   * - ``bergamot_psw_func_slow.lib``, ``_func_typical.lib``, ``_func_fast.lib``
     - functional timing model at SS (0.63 V, 100 C), TT and FF, late delays (``read_liberty -max``)
     - ``write_timing_model``
   * - ``bergamot_psw_shift_slow.lib``, ``_shift_typical.lib``, ``_shift_fast.lib``
     - scan shift timing model at the same corners
     - ``write_timing_model``
   * - ``bergamot_psw_func_slow_min.lib`` and the five others by mode and corner
     - the same model with early clock-to-output delays (``read_liberty -min``)
     - ``flow/views_min.py`` from the session's arrivals
   * - ``bergamot_psw_func_slow.sdc`` and the five others by mode and corner
     - the mode's constraints with every port budget as a number
     - ``write_sdc``, then the reference registers' arrivals written in
   * - ``bergamot_psw.v``
     - scan-inserted netlist without physical-only cells (taps, fillers, decaps)
     - ``write_verilog -remove_cells``
   * - ``bergamot_psw_physical.v``
     - every cell with its supply pins, for LVS-style use
     - ``write_verilog -include_pwr_gnd``
   * - ``bergamot_psw.spef``
     - parasitics of the routed block, for every corner
     - ``extract_parasitics`` with the kit's OpenRCX rules
   * - ``bergamot_psw_chains.txt``
     - the eight scan chains with their ports, clock, length, polarity and flop order
     - ``flow/scan_chains.tcl``

Liberty
~~~~~~~

The functional model has setup and hold arcs from ``gclk`` for the binner inputs and ``scan_in[0]`` to
``scan_in[6]``, and from ``fclk`` for the AXI inputs and ``scan_in[7]``. The reset pins have a setup arc only,
from their ``set_max_delay`` bound. Every registered output has a clock-to-output arc, as a table over its load,
and every pin has its capacitance from the routed database. ``gclk`` and ``fclk`` carry their insertion delay as
clock-tree-path arcs. The shift model has the same kinds of arcs against ``scan_clk``, including ``scan_en`` and
every ``scan_in``.

Each model comes as a pair. ``write_timing_model`` runs the max analysis alone, so the clock-to-output arcs of
``bergamot_psw_<mode>_<corner>.lib`` hold the late delay. ``bergamot_psw_<mode>_<corner>_min.lib`` is the same
model with every clock-to-output table moved by the early minus the late arrival that the same session found at
the port, rise and fall apart. On route-11's ECO database that moved the functional outputs 14.5 to 100.5 ps
earlier at SS and 7.2 to 50.0 ps at FF (``bin_ready`` the most). The load slope and the transition tables of the
min library are those of the late path, and its setup, hold and clock-tree-path arcs are those of the max library,
which already takes hold from the min analysis. The top reads the max library for late delays and the min library
for early delays at each corner. Setup is signed off at SS and hold at SS and FF, so the top needs at least the SS
and FF pairs of the mode it times. In OpenSTA:

.. code-block:: tcl

   define_corners ss ff
   read_liberty -corner ss -max bergamot_psw_func_slow.lib
   read_liberty -corner ss -min bergamot_psw_func_slow_min.lib
   read_liberty -corner ff -max bergamot_psw_func_fast.lib
   read_liberty -corner ff -min bergamot_psw_func_fast_min.lib

Some pins have no arcs, on purpose:

- ``bin_rec0[83:72]`` and ``bin_rec1[83:72]`` are ignored by every record type and reach no cell. Their nets have
  no wire, so they are the 24 drivers that ``report_parasitic_annotation`` finds without parasitics. Any other net
  without a wire stops the views session.
- ``axi_awaddr[3:0]``, ``axi_awlen[7:4]``, ``axi_awsize``, ``axi_awburst``, ``axi_awcache`` and ``axi_awprot`` are
  driven by tie cells.
- ``scan_clk``, ``scan_mode`` and ``scan_en`` are constant in the functional model, and ``scan_mode`` in the shift
  model.

Clock insertion delay in the functional models of route-16, release 1.3 (clock-tree-path arcs, rising edge,
without derates). The top must assume these at each corner. With the 5% derates the latest gclk register is at
336.1 ps at SS, 264.8 ps at TT and 226.5 ps at FF (*Bergamot-PSW trunk plan*, Measured arrivals).

.. list-table::
   :header-rows: 1

   * - clock
     - SS min / max (ps)
     - TT min / max (ps)
     - FF min / max (ps)
   * - ``gclk``
     - 253.7 / 318.0
     - 201.2 / 250.9
     - 166.9 / 214.9
   * - ``fclk``
     - 124.2 / 146.6
     - 95.6 / 111.5
     - 77.9 / 92.6

Notes on the models:

- The arcs carry no OCV derate. ``write_timing_model`` takes the derates out before it times the block, so the top
  must derate the block's arcs itself. The table below shows what the 5% derates cost at each port.
- The models are written from each mode's constraints without driving cells and port loads.
  ``write_timing_model`` counts the clock port's driving cell into every arc, and it adds the table's load to a
  delay that already held the port's load, which put the clock-to-output arcs 13 ps (``gclk``) and 27 ps (``fclk``)
  late before the loads were left out.
- The shift model is written with ``scan_en`` free. The kit's ICG gives ``GCLK`` the function ``(!VDD) + (VSS)``, so
  once its ``SE`` pin is constant, OpenSTA stops every gated clock, and 13,923 of the 14,851 ``SI`` pins were
  untimed with the shift constraints as written. The same happens to any OpenSTA run of ``bergamot_psw_shift_*.sdc``
  on the netlist. A tool that reads the ICG's state function is not affected.
- The SRAM and register-file models are typical only and are used at every corner, so figures that rest on them
  are estimates.

Constraints
~~~~~~~~~~~

The port budgets of both modes count from the mean clock arrival at the registers. In the project's constraints
each budget refers to the register nearest the mean, which the top cannot see through the Liberty model, so
``flow/views.tcl`` adds that register's arrival at the corner to each budget: the late arrival to every ``-max``
budget and the early arrival to every ``-min`` budget, as OpenSTA takes them. Every budget, latency and bound in the
written files is then a number, and nothing is sourced. Each file names its registers and arrivals in its first
lines, so there is one file for each mode and corner.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - clock
     - reference register
     - late / early arrival (ps)
   * - func, SS
     - ``gclk``
     - ``g_lane[0].u_lane.part12_7[32]``
     - 314.428 / 266.326
   * - func, SS
     - ``fclk``
     - ``u_axi_writer.axi_wdata[97]``
     - 148.116 / 125.299
   * - func, FF
     - ``gclk``
     - ``g_lane[0].u_lane.fields[0][76]``
     - 201.404 / 172.994
   * - func, FF
     - ``fclk``
     - ``u_axi_writer.prefetch_data[0][26]``
     - 94.926 / 81.868
   * - shift, SS
     - ``scan_clk``
     - ``u_parser.skid_rec0[0][62]``
     - 325.014 / 276.474
   * - shift, FF
     - ``scan_clk``
     - ``u_burst_builder.u_seal_queue.bank1[1][11]``
     - 204.198 / 174.458

The registers and arrivals above are those of route-16's views (release 1.3). We checked the functional files against the project's constraints on route-9's ECO database: at SS and at FF the
40 worst setup and hold paths of every path group, with their slacks, were identical. The shift files take their
reference register with every clock running (above), so they differ from an OpenSTA run of the project's shift
constraints, which sees only the ungated registers. Note that in shift at FF, the D pins of the skid buffer
(``u_parser.skid_slot1``) miss hold by 4.7 ps from ``bin_valid[1]`` under the project's shift constraints in such a
run. The D pins do not take data while ``scan_en`` is high.

The SPEF holds one set of parasitics, because the kit's extraction rules hold one process corner. It carries the
platform's via resistances, as sign-off's extraction does.

Scan chain list
~~~~~~~~~~~~~~~

``flow/scan_chains.tcl`` reads the routed database and traces each chain from ``scan_in[i]`` through the ``SI``
pins, buffers and inverters to ``scan_out[i]``. It stops on a fork, an open end, a chain that mixes the clock trees
or a scan flop that is on no chain. Each chain is a header line followed by its flops from ``scan_in`` to
``scan_out``, by their instance names in the netlist (escaped identifiers there). Shift runs on the rising edge of
``scan_clk`` with ``scan_mode`` and ``scan_en`` high. The list of route-9's ECO agrees with the trace of the scan
shift simulation in length, polarity and end flops.

.. list-table::
   :header-rows: 1

   * - chain
     - ports
     - tree
     - flops
     - ``scan_out``
   * - 0, 1, 3, 5
     - ``scan_in[i]`` to ``scan_out[i]``
     - ``gclk``
     - 2,039 each
     - inverted
   * - 2, 4, 6
     - ``scan_in[i]`` to ``scan_out[i]``
     - ``gclk``
     - 2,040 each
     - true
   * - 7
     - ``scan_in[7]`` to ``scan_out[7]``
     - ``fclk``
     - 575
     - inverted

Abstract (LEF)
~~~~~~~~~~~~~~

The macro ``bergamot_psw`` is of class ``BLOCK`` and measures 289.062 x 181.440 um, the die's bounding box. The L
is expressed by obstructions: every layer from M1 to M8 is obstructed over the west arm up to the notch's west edge
(x = 173.232 um) and over the south band up to y = 99.765 um, half a row above the notch's south edge, where the
floorplan's own notch obstruction began. The notch is free on every layer from (173.232, 99.765) to the die's
north-east corner, 115.830 x 81.675 um, for the vertex cache. M9 keeps only its supply shapes.

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - layer
     - count
   * - binner link, command processor, scan, ``gclk``, ``scan_clk``, ``g_rst_n``
     - west
     - M4
     - 225
   * - AXI, ``fclk``, ``f_rst_n``
     - south
     - M5
     - 215
   * - ``VDD``, ``VSS`` (straps)
     - inside
     - M9
     - 2

GDS
~~~

The top cell is ``bergamot_psw`` in units of 0.25 nm. It holds the kit's front-end, cell and implant layers, M1 to
M9 with V0 to V8, pin shapes and labels on M4, M5 and M9 (a label for every LEF pin), the cell boundaries (100/0)
and the die area as a rectangle on 235/0, which also covers the notch. The merge put the floorplan's placement
blockage over the notch on layer 31/0, which the kit does not define; ``flow/views_gds.py`` leaves that layer
out. The eight ``fakeram_256x128`` and two ``fakeregfile_128x64`` instances are empty cells, because the kit
gives these macros only abstract views (LEF and Liberty), so the top must not expect their layout in the GDS.
The top row's rails and gate shapes cross the notch's south edge by up to 59 nm (to y = 99.689 um), inside the half
row that the abstract keeps.

View checks
~~~~~~~~~~~

``make views-check`` runs two checks on the views, and both run even when one fails:

- ``scripts/check_views.py`` reads the LEF and GDS back against the floorplan sizes (``floorplan.mk``) and the
  netlist's ports: the macro's class and size, every port as a pin, pin edges and layers, the supply pins, the
  notch free of shapes and the L obstructed on M1 to M8, the GDS top cell, outline, layers (all in the kit's layer
  table, and the metal, via, pin and label layers present), a label for every pin, the macro instances and the notch
  empty above the abstract's edge.
- ``scripts/check_liberty.py`` instances a model in a wrapper netlist and times it in OpenSTA, with the max
  library read for setup and the min library for hold. It times the routed database flat in OpenROAD with the
  SPEF, both with the port budgets of ``bergamot_psw_<mode>_<corner>.sdc`` and without derates, in both modes at
  SS, FF and TT. Each path's slack must agree within 5 ps. The flat run is repeated with the sign-off derates for
  reference.

In shift both sides leave ``scan_en`` free, as the shift model is written (above), so the check compares the
model with flat timing of the same paths. The shift model therefore also holds the ``scan_clk`` arcs of the
functional D pins, which only makes it stricter than shift mode itself. With ``scan_en`` held at 1 on the flat
side, a trial on route-13's shift views at SS found no flat path from ``bin_rec0[0]``, ``bin_rec1[93]`` and
``bin_rec1[0]`` and read ``bin_rec0[95]`` hold 50.2 ps better than the model, as expected with the scan flops'
D pins deselected and no clock passed behind the regional gates; the path it read was not traced. With
``scan_en`` free on both sides, route-13's shift views passed 46 of 46 at SS, FF and TT (``make views-check`` at
commit 2a7f0b2, run by hand on that release's build), and so did route-14's (release 1.2), the outputs within
2.8 ps (setup) and 2.6 ps (hold) of flat timing, as its functional views.
The TT pair of the functional views was added after release 1.1; on route-13's views
(``scripts/check_liberty.py`` at commit ea18b12, run by hand) it passed 46 of 46, the outputs within 2.4 ps
(setup) and 2.3 ps (hold) of flat timing.

``make views-case`` runs each check on a broken input that it makes itself and expects its failing item and
status 1: a LEF with ``gclk`` moved to the north edge, a LEF with an M3 obstruction in the notch, a max library
with the setup arc of ``bin_valid[0]`` removed, one with the clock-to-output delays of ``bin_ready`` scaled by
1.25, and a min library that holds the late clock-to-output delays of ``bin_ready``, in the functional model and again in
the shift model, all timed at SS. It also
gives ``flow/views_min.py`` arrivals with the late rise of ``bin_ready`` 10 ps after the session's, which the
generator must refuse, because they no longer give the max library's table at the port's own load. The first six
failed as expected on route-11's ECO database (``make views-case`` at commit c967c9d), the min library with
the late delays at ``bin_ready`` hold by +95.7 ps, and the shift case failed at ``bin_ready`` hold by +95.8 ps on
route-13's views (``make views-case`` at commit 2a7f0b2, run by hand) and by +92.2 ps on route-14's.

On route-16's ECO database (release 1.3, ``make signoff`` at commit 02eb15f), the read-back passed all 13 items
and the Liberty check 46 of 46 in both modes at SS, FF and TT, the outputs within 2.3 ps (setup) and 2.0 ps
(hold) of flat timing. The report below is route-11's.

On route-11's ECO database (``make views`` and ``make views-check`` at commit c967c9d), the read-back passed
all 13 items, and the Liberty check passed 46 of 46 at SS and 46 of 46 at FF. At the inputs, setup and hold
agree to 0.001 ps. At the outputs the view's setup slack is 0.3 to 2.8 ps above flat at SS and 0.3 to 2.5 ps
at FF, and its hold slack through the min library is 0.3 to 2.6 ps below flat, largest at ``cp_flush_req``
and ``cp_status``. The check's report, slacks at SS in ps with the port budgets counted from the mean clock
arrival:

.. code-block:: text

         port            check      flat  Liberty    diff  flat with derates
   # binner
   PASS  bin_valid[0]    setup     135.2    135.2    +0.0               98.2
   PASS  bin_valid[0]    hold       78.9     78.9    -0.0               54.8
   PASS  bin_valid[1]    setup     155.8    155.8    +0.0              144.2
   PASS  bin_valid[1]    hold       69.5     69.5    +0.0               46.7
   PASS  bin_rec0[95]    setup     315.8    315.8    +0.0              286.5
   PASS  bin_rec0[95]    hold       84.5     84.5    +0.0               61.4
   PASS  bin_rec0[0]     setup     433.6    433.6    +0.0              411.5
   PASS  bin_rec0[0]     hold       72.8     72.8    -0.0               50.3
   PASS  bin_rec1[93]    setup     398.9    398.9    -0.0              374.9
   PASS  bin_rec1[93]    hold       91.6     91.6    +0.0               68.2
   PASS  bin_rec1[0]     setup     388.5    388.5    -0.0              364.1
   PASS  bin_rec1[0]     hold      100.6    100.6    +0.0               76.8
   PASS  bin_ready       setup     385.3    385.6    +0.4              357.7
   PASS  bin_ready       hold      140.1    139.7    -0.4              117.5
   # command processor
   PASS  cp_flush_req    setup     532.7    535.5    +2.8              507.0
   PASS  cp_flush_req    hold      174.9    172.5    -2.4              150.6
   PASS  cp_status[0]    setup     560.4    562.5    +2.1              536.1
   PASS  cp_status[0]    hold      144.8    143.0    -1.8              122.0
   PASS  cp_status[7]    setup     572.5    575.0    +2.5              548.8
   PASS  cp_status[7]    hold      134.2    132.1    -2.1              111.9
   # AXI inputs
   PASS  axi_awready     setup     206.5    206.5    -0.0              174.7
   PASS  axi_awready     hold       71.1     71.1    +0.0               58.8
   PASS  axi_wready      setup     170.4    170.4    -0.0              137.0
   PASS  axi_wready      hold       91.3     91.3    +0.0               77.5
   PASS  axi_bvalid      setup     396.2    396.2    +0.0              373.9
   PASS  axi_bvalid      hold      134.0    134.0    +0.0              118.3
   PASS  axi_bresp[1]    setup     544.1    544.1    +0.0              529.3
   PASS  axi_bresp[1]    hold      110.8    110.8    +0.0               96.3
   # AXI outputs
   PASS  axi_awvalid     setup     625.1    625.8    +0.7              607.6
   PASS  axi_awvalid     hold      147.6    146.9    -0.7              133.1
   PASS  axi_awaddr[39]  setup     660.9    662.2    +1.4              645.1
   PASS  axi_awaddr[39]  hold      145.7    144.6    -1.2              131.3
   PASS  axi_awlen[0]    setup     667.0    667.6    +0.6              651.6
   PASS  axi_awlen[0]    hold      140.1    139.6    -0.5              126.0
   PASS  axi_wvalid      setup     626.7    627.1    +0.4              609.2
   PASS  axi_wvalid      hold      152.8    152.5    -0.4              138.1
   PASS  axi_wdata[0]    setup     664.1    664.7    +0.6              648.5
   PASS  axi_wdata[0]    hold      141.3    140.8    -0.5              127.1
   PASS  axi_wdata[127]  setup     670.5    671.1    +0.6              655.3
   PASS  axi_wdata[127]  hold      138.2    137.6    -0.6              124.2
   PASS  axi_wstrb[15]   setup     673.2    673.6    +0.4              658.1
   PASS  axi_wstrb[15]   hold      133.0    132.7    -0.3              119.2
   PASS  axi_wlast       setup     668.5    668.9    +0.4              653.1
   PASS  axi_wlast       hold      140.8    140.4    -0.3              126.6
   PASS  axi_bready      setup     624.6    625.0    +0.4              607.1
   PASS  axi_bready      hold      142.1    141.7    -0.4              127.8
   check_liberty: 46 passed, 0 failed, tolerance 5 ps

Hold at the outputs at FF in the same run, slacks in ps:

.. list-table::
   :header-rows: 1

   * - port
     - flat
     - min library
     - difference
   * - ``bin_ready``
     - 67.1
     - 66.7
     - -0.3
   * - ``cp_flush_req``
     - 85.3
     - 82.7
     - -2.6
   * - ``cp_status[0]``
     - 71.2
     - 69.5
     - -1.7
   * - ``cp_status[7]``
     - 67.0
     - 64.4
     - -2.5
   * - ``axi_awvalid``
     - 74.8
     - 74.1
     - -0.7
   * - ``axi_awaddr[39]``
     - 75.6
     - 74.4
     - -1.1
   * - ``axi_awlen[0]``
     - 72.5
     - 72.0
     - -0.5
   * - ``axi_wvalid``
     - 76.2
     - 75.8
     - -0.4
   * - ``axi_wdata[0]``
     - 69.0
     - 68.4
     - -0.6
   * - ``axi_wdata[127]``
     - 71.4
     - 70.9
     - -0.6
   * - ``axi_wstrb[15]``
     - 69.1
     - 68.6
     - -0.4
   * - ``axi_wlast``
     - 72.5
     - 72.1
     - -0.4
   * - ``axi_bready``
     - 71.6
     - 71.2
     - -0.4
