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

``make views`` writes the GDS, the LEF abstract, the Liberty view for each corner, the scan-inserted netlist, the
SPEF and the SDC of both modes into ``build/views/``.
