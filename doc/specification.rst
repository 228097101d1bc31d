Bergamot-PSW specification
==========================

Bergamot-PSW is the compressed parameter stream writer of one geometry front end of a tile-based GPU. It takes
two 96-bit records per ``gclk`` cycle from the binner, codes each record as a delta against the previous record
of its bin, packs the codes into per-bin 16-byte chunks, and writes the chunks to memory through a 128-bit AXI4
write port on ``fclk``. It is one flat level in ASAP7, ``bergamot_psw``.

What can be seen at the ports (formats, registers, the coded stream, status and resets) is specified in the
interface note, *Bergamot-PSW interface*. This document is the plan as built: units, pipeline, memories, clocks,
floorplan and budgets. The floorplan and power grid are derived in *Bergamot-PSW floorplan*, and the write side's
FIFO protocol in *Bergamot-PSW write side*.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - enters
     - reaches
   * - ``gclk``
     - 1.111 ns
     - middle of the west edge
     - every register but the fclk half of the write side
   * - ``fclk``
     - 1.428 ns
     - south edge, beside the FIFO
     - FIFO read side and AXI writer
   * - ``scan_clk``
     - 10 ns
     - west edge
     - every register in scan shift, through the root clock mux of each tree

``gclk`` and ``fclk`` are asynchronous. No path joins them outside ``psw_async_fifo``, and every path through it
is a Gray-coded pointer, a level or a toggle behind a two-stage synchroniser, or FIFO data whose read is qualified
by a synchronised pointer. The modes are ``func`` (``scan_mode`` = 0, ``scan_en`` = 0) and ``shift``
(``scan_mode`` = 1, ``scan_en`` = 1). Both are signed off at SS with 5% OCV, and hold also at FF.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 20 24 10 46

   * - unit
     - module
     - clock
     - job
   * - input parser
     - ``psw_parser``
     - gclk
     - skid buffer, record decode, configuration registers, dispatch, bank conflict and new-bin rate checks,
       ``bin_ready``
   * - context banks
     - ``psw_context_bank`` x 4
     - gclk
     - bank ``k = bin[1:0]``, row ``bin[9:2]``, one 256x128 SRAM each, open-bin register, eviction buffer,
       forwarding
   * - encoder lanes
     - ``psw_encoder_lane`` x ``LANES``
     - gclk
     - delta, zigzag, leading-zero count, length prefix, code assembly
   * - bit packer
     - ``psw_packer``, ``psw_tail_bank`` x 4
     - gclk
     - fill-offset recurrence, 256-bit funnel per lane, tail merge, chunk seal; one 256x128 tail SRAM per bank
   * - block allocator
     - ``psw_allocator``
     - gclk
     - bump grants, head-table writes, budget and ``cp_flush_req``, flush and clearing sweep
   * - write side
     - ``psw_burst_builder``, ``psw_async_fifo``, ``psw_axi_writer``
     - gclk, fclk
     - seal queue, burst forming, two-clock FIFO on two 128x64 register files, AXI4 write master

``LANES`` is the sizing parameter (1 or 2), and it is 1 for the reason given under Size. Lane ``i`` takes slot
``i``; with one lane the two slots of a beat are taken in turn.

Memories
--------

.. list-table::
   :header-rows: 1

   * - macro
     - count
     - size (um)
     - use
   * - ``fakeram_256x128``
     - 4
     - 16.72 x 84
     - context rows, one per bank
   * - ``fakeram_256x128``
     - 4
     - 16.72 x 84
     - tail rows (the open chunk of each bin), one per bank
   * - ``fakeregfile_128x64``
     - 2
     - 8.36 x 33.6
     - data FIFO, 128 entries of 128 bits, written on ``gclk`` and read on ``fclk``

The macros sit behind the wrappers ``psw_sram_256x128`` and ``psw_regfile_128x64``. The kit's simulation model
of ``fakeram_256x128`` ORs a write into the old row, and the shipped model of ``fakeregfile_128x64`` has one
clock and the wrong ports, so the project keeps its own models of both. Their Liberty views are typical only, so
timing through them carries a 10% derate and figures that rest on them are estimates.

A context row holds the last X, Y and Z (72 bits), the last index (16), the block pointer in 64-byte units (22),
the size code (2), the fill offset in bits (11), the running ratio (4) and the open flag (1). A bin marked full keeps
a ratio of 15, which no record can produce (a code's ratio step is at most 11). A tail row holds
the bits of the bin's open chunk.

Size
----

The requirements estimated the block at about 50,000 instances. The first synthesis gave 104,189 cells with two
lanes and 87,222 with one (run record *First synthesis and placement*), so ``LANES`` is 1, whose count is nearer
the estimate. We replace the estimate by the size of the frozen RTL (commit 4228c9e) with one lane:

.. list-table::
   :header-rows: 1

   * - netlist
     - cells
     - source
   * - flow synthesis, flat
     - 87,544, of which 14,855 flops, 11 clock gates and 10 macros
     - run route-9
   * - the same, buffers and ties aside
     - 79,586
     - sign-off ``size`` of route-9

The design has been neither padded to reach a size nor cut to meet the estimate. Every unit is built at the
size that this specification gives, and the floorplan is sized from the synthesised area, so the 54% starting
utilisation holds at the measured size. Most of the excess over the estimate is register state: the 26-entry
seal queue, the banks' open-bin registers and captured rows, the eviction buffers and the 32-entry header FIFO
hold 11,581 of the 14,855 flops, and the seal queue with its entry muxes takes about a quarter of the cells.

The tables below are the output of ``make unit-cells`` on that RTL. The cells and the first flop column come
from the flow's own synthesis (``read_slang`` on the file list of ``design.json``, the flow's ASAP7 mapping with
LVT, RVT and SLVT cells at SS) run with every module kept, so each unit's count is its own mapped cells. The
flat flop column and the register groups come from a flat generic synthesis of the same RTLIL, with the flow's
coarse and fine steps and without mapping to the kit. Its 14,855 flops are exactly the flops of the flow's flat
netlist. The kept modules add up to more than the flat netlist (95,193 cells against 87,544) because only a
flat synthesis sees across module boundaries. The packer's byte strobes come in four groups of four equal bits,
so the flat netlist keeps one flop per group in every seal queue entry, header FIFO entry, open burst and AXI
output and prefetch stage (804 flops) and drops the muxes behind them. The other 15 flops are slot control bits
in the encoder lane that no other unit reads.

.. list-table:: cells by unit
   :header-rows: 1

   * - unit
     - cells, modules kept
     - flops, modules kept
     - flops, flat
   * - input parser
     - 3,158
     - 556
     - 556
   * - context banks (4)
     - 21,276
     - 3,548
     - 3,548
   * - encoder lane
     - 5,282
     - 845
     - 830
   * - packer: fill offset, funnel, tail merge
     - 5,617
     - 488
     - 488
   * - tail banks (4)
     - 13,917
     - 2,256
     - 2,256
   * - allocator and flush
     - 6,122
     - 537
     - 537
   * - seal queue (26 entries)
     - 25,299
     - 4,721
     - 4,409
   * - burst builder
     - 922
     - 157
     - 133
   * - two-clock FIFO: header FIFO, pointers, synchronisers
     - 10,884
     - 1,994
     - 1,610
   * - AXI writer
     - 2,662
     - 566
     - 482
   * - clock gates, clock muxes, reset synchronisers, top
     - 42
     - 6
     - 6
   * - SRAM and register-file wrappers
     - 12
     - 0
     - 0
   * - total
     - 95,193
     - 15,674
     - 14,855

.. list-table:: flops by register group, flat
   :header-rows: 1

   * - register group
     - flops
   * - seal queue, 26 entries and pointers
     - 4,409
   * - open-bin registers and captured rows of the eight banks
     - 2,344
   * - context eviction buffers (3 entries) and position queues (2 entries)
     - 2,308
   * - header FIFO, 32 entries
     - 1,408
   * - tail eviction buffers (2 entries)
     - 1,112
   * - encoder lane: slot pipeline, raw fields, delta and code
     - 830
   * - skid buffer, C0 record and parser state
     - 556
   * - allocator and flush state
     - 537
   * - packer: C8 tests, funnel window, tail merge
     - 488
   * - AXI prefetch and output registers
     - 482
   * - FIFO pointers, synchronisers and reset handshake
     - 208
   * - burst builder
     - 133
   * - bank stage flags and capture control
     - 40
   * - total
     - 14,855

Pipeline
--------

The pipeline runs in gclk cycles from the input register (C0).

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - stage
     - work
   * - C0
     - input register, type and bin decode, configuration
   * - C1
     - dispatch: bank select, open-bin compare, conflict and rate checks, context SRAM read
   * - C2, C3
     - SRAM access, read data registered
   * - C4
     - context select: open-bin register, same-beat forward, eviction buffer or SRAM data
   * - C5 to C7
     - delta and zigzag, length count, code assembly
   * - C7
     - with one lane also the C8 tests, prepared for each outcome of the record ahead
   * - C8
     - fill-offset recurrence: select of the prepared tests, grant, result select
   * - C9
     - funnel: each code shifted to its bit position in a 256-bit window
   * - C10
     - tail merge (OR), seal test, up to two chunks to the seal queue
   * - C11
     - write-back of evicted bins into the context and tail SRAMs

A record reaches its tail at C10, eleven cycles after it is accepted, within the limit of twelve. The fill-offset
recurrence closes in one cycle so that back-to-back records of one bin issue every cycle. With one lane its tests
(fit in the block, full mark, size class, end offset and the new ratio) are computed at C7 from the code length
and registered. A record directly behind a record of its own bin is tested for each outcome of that record: it
was dropped (the bin is full), it opened a block (the record always fits, since two codes are at most 178 bits)
or it went into its open block (the prepared pair test decides). At C8 the outcome of the record ahead, by then
in its C9 registers, selects the answer, and the allocator's registered fit for each block size gives the
grant. With two lanes the slot 0 and slot 1 terms are formed at C8 per bank, with the bank select last. The
bank selects of C8 are registered once for each bank. The funnel's shifts are computed at C9 so that C10 is a 256-bit OR and a 128-bit select. C10 can
seal two chunks in a cycle (a block's last chunk and the chunk that the next code fills), so a block end between
the two codes of a beat costs no cycle. Only two codes that together overflow the 256-bit window are split over
two cycles, which cannot happen at better than about 1.5:1.

The whole pipeline from dispatch to C10 holds in a cycle in which the seal queue has fewer than two free entries
(``req_hold`` from the burst builder, a register). Dispatch also inserts a bubble for a bank conflict, a full
eviction buffer, a configuration record or a flush, which drain the pipeline first.

Per-bin state and hazards
-------------------------

Each bank holds one open bin in registers at each stage that uses its state: the previous values at C4, the
pointer, size, ratio and fill offset at C8, and the open tail at C10. A record whose bin differs from its bank's
open bin is a new bin. A new bin costs one context read at C1, one tail read timed to reach C10 and, when it is
later evicted, one write of each, so each macro sees at most two accesses for every new bin. This is why the
throughput condition allows one new bin per bank every other cycle.

An evicted bin's state goes part by part into the bank's eviction buffer as its last record leaves each stage
(values after C4, position after C8, tail after C10). Each row is written back as soon as it is final and the
SRAM has a free cycle, and reads win over write-backs. At one eviction every other cycle this needs three
context entries and two tail entries per bank, and dispatch stalls a new bin only when an entry is not free.
Each stage picks its own part of the state by matching the bin against its open-bin register, the records ahead
of it in the bank and the eviction buffer, and uses the SRAM data only when no older record of the bin is in
flight. A write-back also updates the captured SRAM data of every younger record of the same bin that has read
the row and not yet used it, so a bin reopened after its entry was freed still sees its latest row.

After a reset and after a flush a sweep writes every context and tail row to zero in 256 cycles, with
``bin_ready`` low.

Allocator and flush
-------------------

Grants come from a bump pointer in the heap, aligned to the block size and made in record order, as the
interface note gives them. Projected use is the bump pointer plus 256 bytes for every bin with an open block.
``cp_flush_req`` rises when it exceeds the budget and falls when a flush completes. The budget never stalls the
pipeline, because the flush can only arrive on the binner link behind the records. Grants go on up to the heap
end. A record that needs a grant past it is dropped, its bin is marked full, and every later record of the bin
is dropped until the flush, so the records that are kept decode against values that a reader has seen.
The room left below the heap end is kept in its own register, so a grant compares without a subtract. After
a write of ``HEAP_END`` or a flush that register is rebuilt over two cycles, with ``cg_wr`` held open.

The flush drains the pipeline, writes the open bins out of the banks' registers and eviction buffers, reads every
context and tail row, and issues the flush writes of the interface note: each open tail chunk with zero padding,
a zero chunk after a tail chunk with fewer than two free bits, a zero last chunk with a zero link word in every
open block, and zero head entries for every bin not opened since the last flush. It then clears every row,
returns the bump pointer to zero, closes the open burst and waits until the write side reports that every write
has its AXI response. Only then does it set ``FLUSH_DONE`` and drop ``cp_flush_req``, so that the command
processor can start the reader on the bit.

Write side
----------

The seal queue takes up to two chunks a cycle and gives one a cycle to the burst builder. The throughput
condition counts compression on W beats over every window of 64 cycles, so at most 48 chunks enter in any 64
cycles and at most two in one. With one leaving every cycle the backlog peaks at 24, and the queue holds 26, so
``req_hold`` never rises under the condition. The burst builder joins chunks of consecutive addresses of one block
into INCR bursts of up to 16 beats, writes the beats into the data FIFO and then the burst header into a header
FIFO of 32 entries in registers. The data write pointer is published with the header, so fclk only ever sees
whole bursts. At one beat a gclk cycle into the FIFO and 0.78 beats a gclk cycle out of it, a window of the
condition leaves at most 11 beats behind, and the 32 headers also cover the synchroniser latency when every
burst is a single beat.

The AXI writer issues AW only for a burst whose beats are all in the FIFO, and issues the next AW while the
current burst's beats are still going, so W beats leave back to back. ``axi_wready`` and ``axi_awready`` advance
the output registers and the register-file read in the same cycle through a two-entry prefetch behind the
register file's registered read. Write responses are counted in fclk, and the count returns to gclk as a Gray
pointer, which the flush waits on.

Resets
------

Each reset pin drives the asynchronous reset of a two-stage synchroniser of ``DFFASRHQNx1`` cells in its own
domain, so that assertion is immediate and release is synchronous. These flops are not scanned, and
``scan_mode`` holds them out of reset. Their output gates only the port handshakes (``bin_ready``,
``axi_awvalid``, ``axi_wvalid``, ``axi_bready``), so no port accepts a transfer from the moment its reset pin
asserts. Everything else in the domain (internal resets, FIFO pointer control and clock-gate enables) is reset
synchronously from one more register stage, whose assertion is also synchronous. An asynchronous assertion fed
straight into the synchronous resets would change inside the setup window of many flops, and could leave the FIFO
pointers that survive a one-domain reset with a mixture of old and new bits.

The effect of each reset alone is given in the interface note. The FIFO pointers are cleared only by a full
reset. A Gray-coded pointer is never seen to change by more than one count: while one side is in reset or
catching up, the other side ignores that side's pointer synchroniser until a handshake through synchronisers
says that the pointer is stable again.

Clock gating and the gclk trunk
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - gate
     - region
     - enable
   * - ``cg_in``
     - skid buffer and input register
     - a ``bin_valid`` bit at the port, or the skid buffer occupied
   * - ``cg_ctx[k]``
     - context bank k and its SRAM clock
     - a valid C0 record of bank k, or bank k busy
   * - ``cg_lane[i]``
     - encoder lane i
     - slot i valid in the stage ahead, or the lane busy
   * - ``cg_tail[k]``
     - packer slice and tail SRAM of bank k
     - a bank-k record in the stage ahead, or the slice busy
   * - ``cg_wr``
     - allocator, burst builder, FIFO write side
     - a chunk or grant pending, or busy

The gates are ICG cells behind ``psw_clock_gate``. Each enable is computed in the cycle before its region's first
capture, from the valid and bank select of the record one stage ahead, and includes the synchronised reset, so
registers behind a closed gate are still reset. The context and tail gates stay open through the clearing sweep.
In shift mode ``scan_en`` holds every gate open through its test-enable pin. The free-running registers are the
pipeline valid bits, the hold and handshake state, the configuration and status registers, the reset
synchronisers and the FIFO pointers and synchronisers, planned under 10% of the gclk registers so that at least
85% sit behind the gates.

The trunk enters at the middle of the west edge, passes the root clock mux (an AO22 with an inverter, since the
kit has no clock mux) and runs east to a gate row at the centre of the L. From the gate row one pre-placed
buffered branch per region runs to the region's centroid, each sized to the delay of the longest branch, and the
clock tree tool builds only the local trees below the branch ends. An ungated branch of the same delay serves the
free-running registers. Each SRAM clock pin has its own branch end. ``cg_in`` takes its enable from the binner
port through an LVT cone of two or three gates, so the gate row sits within about 100 um of the west pins.
``fclk`` has one short tree from the south entry.

.. list-table:: insertion delay budget at SS
   :header-rows: 1

   * - part
     - ps
   * - root clock mux
     - 45
   * - trunk to the gate row
     - 60
   * - clock gate
     - 45
   * - branch
     - 60
   * - local tree
     - 80
   * - total, nominal
     - 290
   * - total with the 5% derate
     - 305

The design targets are 320 ps of insertion and 60 ps of skew, derated, against the limits of 350 ps and 80 ps.
The gate outputs arrive within 15 ps of each other against 30 ps, since all gates share one driver. Useful skew
is allowed only inside the 80 ps skew limit.

Floorplan
---------

The die is the bounding box, 1.6 wide to 1 high. A notch for the binner's vertex cache takes the north-east 40%
of the width and 45% of the height. The core area is the L (82% of the bounding box), sized so that the
synthesised standard cells and the ten macros fill 54% of it. Rows, the grid and all routing layers are kept out
of the notch. Data flows from the west pins to the parser (west), up to the context banks (north-west), through
the lanes (centre), to the packer at the inner corner of the L, across to the tail banks (south-east under the
notch), and down to the FIFO and the AXI pins (south-centre). Signals route on M1 to M7. M8 and M9 carry power
only.

Scan
----

Scan uses eight chains: seven on gclk registers and one on fclk registers, ordered by placement, never mixing
the two trees. Flops are swapped to SDFH cells by a database script after the floorplan and stitched after
global placement. SDFH has only an inverting output, so a chain inverts.

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - path
     - budget at SS
   * - binner inputs to the input register
     - 1111 - 450 - 33 ps, no logic before the first register but the gate enable
   * - port to the ``cg_in`` enable
     - about 340 ps after the 450 ps input delay and the mean clock arrival, against the gate's early clock and
       its 52 ps LVT enable setup
   * - ``bin_ready`` register to the port
     - 1111 - 500 ps after the mean clock arrival
   * - SRAM read (218 ps plus a 10% derate) to a register
     - under 800 ps, with no logic on the path
   * - C8 recurrence
     - with one lane a select of registered tests, an AND with the allocator's registered fit and the result
       mux; with two lanes a carry-save stage, one 12-bit add, two compares and the forward mux
   * - C9 funnel
     - seven levels of 256-bit shift, about 820 ps
   * - ``axi_wready``, ``axi_awready`` to the output registers and the register-file read
     - 1428 - 640 - 43 ps, about 745 ps, of which the register-file read takes about 250 ps
   * - AXI outputs
     - registered, against the 570 ps output delay
