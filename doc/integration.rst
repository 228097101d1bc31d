Bergamot-PSW integration notes
==============================

These notes are for the GPU top. The ports and formats are in *Bergamot-PSW interface*; the plan is in
*Bergamot-PSW specification*.

Clocks and resets
-----------------

- ``gclk`` comes from the GPU clock controller at 900 MHz on the west edge, ``fclk`` from the memory fabric at
  700 MHz on the south edge, and ``scan_clk`` at 100 MHz on the west edge. ``gclk`` and ``fclk`` have no phase
  relation; the block makes no assumption about their ratio beyond the periods it is signed off at.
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
- On ``cp_flush_req`` send a ``FLUSH`` record on the binner link. Start the reader when ``FLUSH_DONE`` is set:
  every write before it has then received its response. ``FLUSH_DONE`` clears at the next ``FLUSH``.
- The next epoch reuses the heap from ``HEAP_BASE``. To read one epoch while the next one is written, point
  ``HEAP_BASE`` and ``HEAD_BASE`` at a second buffer with configuration records right after the flush.
- ``OVERFLOW``, ``DATA_LOST`` and ``AXI_ERROR`` mean that an epoch is incomplete. The stream is still readable,
  but records are missing. Clear them with ``STATUS_CLEAR``.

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

- ``g_rst_n`` low: ``bin_ready`` falls at once, through the asynchronous first stage of the reset synchroniser,
  and ``cp_flush_req`` and ``cp_status`` clear a few ``gclk`` cycles later with the synchronous resets.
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

Hand-off views
--------------

``make views`` writes the hand-off views of the signed variant's final database (``6_final.odb`` and the flow's
``6_final.gds`` of the post-route ECO) into ``build/views/``. ``VIEWS_ODB`` and ``VIEWS_GDS`` select another
database. Each mode and corner gets its own OpenROAD session with only that corner's libraries loaded, and each session
writes the mode's timing model and its constraints. With several corners loaded, the fast model would get the slow
clock-to-output, and OpenSTA would time the FF cells with the arcs of the SS library where the two releases
differ (STA-1111), which moved hold at FF by 2.8 ps. The first session also
extracts the SPEF and writes the abstract and the netlists. ``flow/scan_chains.tcl`` then writes the chain list,
and ``flow/views_gds.py`` copies the GDS. The target fails if a file below is missing or empty. With
``VIEWS_CORES=4`` it took 8 minutes on route-9's ECO database (commit bfadf41). The sessions log to ``views_*.log``
beside the flow's own logs.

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
     - functional timing model at SS (0.63 V, 100 C), TT and FF
     - ``write_timing_model``
   * - ``bergamot_psw_shift_slow.lib``, ``_shift_typical.lib``, ``_shift_fast.lib``
     - scan shift timing model at the same corners
     - ``write_timing_model``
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

Some pins have no arcs, on purpose:

- ``bin_rec0[83:72]`` and ``bin_rec1[83:72]`` are ignored by every record type and reach no cell. Their nets have
  no wire, so they are the 24 drivers that ``report_parasitic_annotation`` finds without parasitics. Any other net
  without a wire stops the views session.
- ``axi_awaddr[3:0]``, ``axi_awlen[7:4]``, ``axi_awsize``, ``axi_awburst``, ``axi_awcache`` and ``axi_awprot`` are
  driven by tie cells.
- ``scan_clk``, ``scan_mode`` and ``scan_en`` are constant in the functional model, and ``scan_mode`` in the shift
  model.

Clock insertion delay in the functional model, rising edge, without derates:

.. list-table::
   :header-rows: 1

   * - clock
     - SS min / max (ps)
     - TT min / max (ps)
     - FF min / max (ps)
   * - ``gclk``
     - 255.1 / 370.4
     - 197.4 / 297.3
     - 166.4 / 259.4
   * - ``fclk``
     - 127.4 / 159.1
     - 98.0 / 114.5
     - 79.9 / 97.6

Notes on the models:

- The arcs carry no OCV derate. ``write_timing_model`` takes the derates out before it times the block, so the top
  must derate the block's arcs itself. The table below shows what the 5% derates cost at each port.
- The clock-to-output arcs hold the late delay only, so hold at the top's registers that capture the block's
  outputs is optimistic (up to 88.3 ps at ``bin_ready`` at SS). Until the model carries early delays, hold at those
  registers must be timed on the netlist with the SPEF.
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
     - ``u_burst_builder.u_seal_queue.bank1[10][128]``
     - 324.239 / 269.768
   * - func, SS
     - ``fclk``
     - ``u_axi_writer.prefetch_data[1][25]``
     - 155.247 / 129.701
   * - func, FF
     - ``gclk``
     - ``u_async_fifo.hdr_mem[1][22]``
     - 207.960 / 176.095
   * - func, FF
     - ``fclk``
     - ``u_axi_writer.axi_wdata[80]``
     - 98.432 / 83.088
   * - shift, SS
     - ``scan_clk``
     - ``g_bank[1].u_context.source_values[48]``
     - 335.674 / 281.930
   * - shift, FF
     - ``scan_clk``
     - ``g_bank[3].u_context.entry_position[0][17]``
     - 209.187 / 179.417

We checked the functional files against the project's constraints on route-9's ECO database: at SS and at FF the
40 worst setup and hold paths of every path group, with their slacks, were identical. The shift files take their
reference register with every clock running (above), so they differ from an OpenSTA run of the project's shift
constraints, which sees only the ungated registers. Note that in shift at FF, the D pins of the skid buffer
(``u_parser.skid_slot1``) miss hold by 4.7 ps from ``bin_valid[1]`` under the project's shift constraints in such a
run. The D pins do not take data while ``scan_en`` is high.

The SPEF holds one set of parasitics, because the kit's extraction rules hold one process corner.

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
- ``scripts/check_liberty.py`` instances the SS functional model in a wrapper netlist and times it in OpenSTA, and
  times the routed database flat in OpenROAD with the SPEF, both with the port budgets of
  ``bergamot_psw_func_slow.sdc`` and without derates. Each path's slack must agree within 5 ps. The flat run is
  repeated with the sign-off derates for reference.

``make views-case`` runs each check on a broken input that it makes itself and expects its failing item and
status 1: a LEF with ``gclk`` moved to the north edge, a LEF with an M3 obstruction in the notch, a Liberty model
with the setup arc of ``bin_valid[0]`` removed, and one with the clock-to-output delays of ``bin_ready`` scaled by
1.25. All four failed as expected.

On route-9's ECO database (commit bfadf41), the read-back passed all 13 items. The Liberty check passed setup at
every port and hold at every input, and failed hold at all 13 outputs, for the reason given above. This miss
stands in ``signoff/pending``. Slacks at SS in ps, port budgets counted from the mean clock arrival:

.. list-table::
   :header-rows: 1

   * - port
     - setup, flat
     - setup, Liberty
     - setup, flat with 5% OCV
     - hold, flat
     - hold, Liberty
     - hold, flat with 5% OCV
   * - ``bin_valid[0]``
     - 157.0
     - 157.0
     - 122.1
     - 99.5
     - 99.5
     - 77.5
   * - ``bin_valid[1]``
     - 182.2
     - 182.2
     - 170.3
     - 86.1
     - 86.1
     - 65.2
   * - ``bin_rec0[95]``
     - 332.3
     - 332.3
     - 306.7
     - 54.0
     - 54.0
     - 33.6
   * - ``bin_rec0[0]``
     - 442.5
     - 442.5
     - 421.8
     - 65.9
     - 65.9
     - 44.8
   * - ``bin_rec1[93]``
     - 404.9
     - 404.9
     - 382.2
     - 83.1
     - 83.1
     - 60.9
   * - ``bin_rec1[0]``
     - 398.3
     - 398.3
     - 375.5
     - 90.3
     - 90.3
     - 68.1
   * - ``bin_ready``
     - 402.0
     - 402.2
     - 376.9
     - 129.2
     - 217.5
     - 108.8
   * - ``cp_flush_req``
     - 543.5
     - 546.2
     - 520.0
     - 162.9
     - 185.0
     - 140.9
   * - ``cp_status[0]``
     - 564.6
     - 566.6
     - 542.2
     - 140.8
     - 163.2
     - 119.9
   * - ``cp_status[7]``
     - 572.0
     - 575.0
     - 550.0
     - 132.4
     - 154.1
     - 111.9
   * - ``axi_awready``
     - 195.9
     - 195.9
     - 164.7
     - 64.6
     - 64.6
     - 52.9
   * - ``axi_wready``
     - 164.0
     - 164.0
     - 130.5
     - 77.3
     - 77.3
     - 65.0
   * - ``axi_bvalid``
     - 394.2
     - 394.2
     - 372.3
     - 140.0
     - 140.0
     - 124.8
   * - ``axi_bresp[1]``
     - 544.6
     - 544.6
     - 530.2
     - 108.4
     - 108.4
     - 94.4
   * - ``axi_awvalid``
     - 630.6
     - 631.0
     - 613.6
     - 147.1
     - 200.0
     - 132.9
   * - ``axi_awaddr[39]``
     - 691.4
     - 692.7
     - 677.4
     - 118.5
     - 133.0
     - 105.7
   * - ``axi_awlen[0]``
     - 692.4
     - 692.8
     - 678.5
     - 117.1
     - 132.6
     - 104.4
   * - ``axi_wvalid``
     - 630.1
     - 630.7
     - 613.1
     - 150.1
     - 200.3
     - 135.7
   * - ``axi_wdata[0]``
     - 692.7
     - 693.2
     - 678.9
     - 116.3
     - 133.6
     - 103.6
   * - ``axi_wdata[127]``
     - 690.6
     - 691.3
     - 676.7
     - 119.3
     - 135.3
     - 106.5
   * - ``axi_wstrb[15]``
     - 669.8
     - 670.5
     - 654.8
     - 135.6
     - 156.0
     - 121.9
   * - ``axi_wlast``
     - 694.8
     - 695.5
     - 681.1
     - 116.7
     - 132.6
     - 104.0
   * - ``axi_bready``
     - 629.1
     - 629.7
     - 612.1
     - 137.2
     - 201.3
     - 123.5
