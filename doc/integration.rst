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

Physical
--------

- The outline is an L: the north-east notch is left for the binner's vertex cache and carries no pins, rows or
  routing. Pins are on the west edge (binner link, command processor, scan, ``gclk``, ``scan_clk``, ``g_rst_n``)
  and the south edge (AXI, ``fclk``, ``f_rst_n``).
- Signals use M1 to M7. M9 carries the block's supply pins; the top connects its grid to them.
- The static drop limit of the block's own grid is shared with the top's grid, since their drops add.

Hand-off views
--------------

``make views`` writes the hand-off views of the final database (``6_final.odb`` and the flow's ``6_final.gds``)
into ``build/views/``. Each Liberty view and SPEF comes from an OpenROAD session of its own with only that corner's
libraries loaded, and each mode's SDC from one more session. The target fails if any file below is missing or empty.
The sessions log to ``views_*.log`` beside the flow's own logs.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - file
     - contents
     - made by
   * - ``bergamot_psw.gds``
     - layout, with the SRAM and register-file cells empty as in the kit
     - copy of the flow's merged GDS
   * - ``bergamot_psw.lef``
     - abstract: outline, pins, and every used layer blocked over the whole outline
     - ``write_abstract_lef -bloat_occupied_layers``
   * - ``bergamot_psw_slow.lib``
     - functional-mode timing model at SS, 0.63 V, 100 C
     - ``write_timing_model``
   * - ``bergamot_psw_fast.lib``
     - the same at FF, 0.77 V, 0 C
     - ``write_timing_model``
   * - ``bergamot_psw_typical.lib``
     - the same at TT, 0.70 V, 25 C
     - ``write_timing_model``
   * - ``bergamot_psw.v``
     - scan-inserted netlist without physical-only cells (taps, fillers, decaps)
     - ``write_verilog -remove_cells``
   * - ``bergamot_psw_physical.v``
     - every cell with its supply pins, for LVS-style use
     - ``write_verilog -include_pwr_gnd``
   * - ``bergamot_psw_slow.spef``, ``_fast.spef``, ``_typical.spef``
     - parasitics of the routed block
     - ``extract_parasitics`` with the kit's OpenRCX rules, then ``write_spef``
   * - ``bergamot_psw_func.sdc``, ``bergamot_psw_shift.sdc``
     - constraints of each mode, with every port budget tied to its reference register pin
     - ``write_sdc`` after the mode's constraints are read on the database

Notes on the views:

- The Liberty views are written from the functional constraints without their driving cells, because
  ``write_timing_model`` would count the clock port's driver into every arc. ``gclk`` and ``fclk`` carry their
  insertion delay as clock-tree-path arcs. ``scan_clk``, ``scan_mode`` and ``scan_en`` have no arcs in functional
  mode, and shift is timed with the shift SDC.
- The SRAM and register-file models are typical only and are used at every corner, so figures that rest on them
  are estimates.
- The kit's extraction rules hold one process corner, so the three SPEF files carry the same RC.
- The abstract is the bounding rectangle of the L, and the notch is blocked on every layer as it is in the
  database. The top reaches the block at its pins only: signals on M4 and M5 at the west and south edges, supplies
  on M9.
- ``VIEWS_ODB`` and ``VIEWS_GDS`` select another database. On one that is not routed, the parasitics are estimated
  from placement and the logs say so.
