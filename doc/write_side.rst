Bergamot-PSW write side
=======================

The write side takes the sealed 16-byte chunks of the packer and the allocator in gclk, joins them into AXI4 INCR
bursts and writes them to memory over the 128-bit AXI port in fclk. It has three units. The burst builder
(``psw_burst_builder``, with its seal queue ``psw_seal_queue``) runs in gclk. The two-clock FIFO
(``psw_async_fifo``) holds the data and the burst headers and carries every signal between the two domains. The
AXI writer (``psw_axi_writer``) runs in fclk.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - module
     - clock
     - contents
   * - ``psw_seal_queue``
     - gclk, gclk_wr
     - 26 entries of 181 bits (address, data, strobes, block_last), two pushes and one pop a cycle
   * - ``psw_burst_builder``
     - gclk, gclk_wr
     - open and closing burst registers, idle timer, ``req_hold``, ``write_idle``, status to the core
   * - ``psw_async_fifo``
     - gclk, gclk_wr, fclk
     - data FIFO on two ``psw_regfile_128x64`` (``u_data_lo``, ``u_data_hi``), 32-entry header FIFO in
       registers, Gray pointers, response count, error toggle and the reset handshake
   * - ``psw_axi_writer``
     - fclk
     - AW register, burst descriptors, register-file read stage, two-entry prefetch, W and B registers

Registers that change only with a push, a beat or a burst move sit behind ``cg_wr`` (``gclk_wr``): the seal queue
storage, the burst fields and the header storage. The register files are written on ``gclk_wr`` too. The
queue pointers, the burst valid bits, the FIFO pointers, the synchronisers and the status registers run on the
free-running gclk. The builder's ``busy`` output is its term of the ``cg_wr`` enable. It is high in reset, while a
request is presented, while the seal queue holds an entry and while a burst is open or closing, which covers every
capture of the gated registers. Of the 7,444 flops that synthesis finds in the write side, 6,646 are behind
``cg_wr``.

Burst forming
-------------

The seal queue takes slot 0 before slot 1 and gives the oldest entry to the builder in each cycle in which the data
FIFO has a free entry. The builder keeps one open burst and one closing burst.

- A full-strobe chunk whose address is the open burst's next address joins the open burst.
- Any other chunk moves the open burst to the closing register and opens a new burst. A chunk with partial strobes
  (a head-table word) is always a burst of its own.
- The open burst is sealed, and moves to the closing register in the next cycle, when it reaches 16 beats, when
  its block_last chunk is in, when its next beat would start a new 4 KiB page, when ``flush_close`` pulses, or in
  the fourth cycle without a new beat.
- The closing burst is published as soon as the header FIFO has room. Its header (address [39:4], beats minus
  one, strobes) is written into the header FIFO, and the header write pointer and the published data write
  pointer advance in the same edge.

At most one header is published a cycle, so the header pointer only ever moves by one count. The beats of a burst
are in the register file before its header is published, and fclk reads nothing past the published pointers, so
fclk only ever sees whole bursts.

``req_hold`` is a register. It is high when fewer than two seal queue entries are free after the cycle's pushes and
pops, in reset, and while the fclk side is down or catching up. The core presents no request in a cycle in which
it is high. ``write_idle`` is a register that is high when the previous cycle had no request, an empty seal queue,
no open or closing burst, and a response count from fclk equal to the number of published bursts. It therefore
falls in the cycle after any accepted request and rises only after the last response of the last burst.

AXI writer
----------

A header is taken when the AW register is free or is being accepted, fewer than two burst descriptors wait and
fewer than 16 bursts are without a response. The AW of a burst is registered at the same edge as its descriptor,
so it is presented at least two cycles before the burst's first W beat. The read stage issues one register-file
read per beat. The register file has a registered read, so the beat appears one cycle after the read and goes
either to the W output register or into a two-entry prefetch. A read is issued only if its beat will find a
prefetch entry free. ``axi_wready`` and ``axi_awready`` move the output registers, the prefetch and the read
enable in the same cycle, which is the 745 ps path of the timing plan. With ``axi_wready`` held high one beat
leaves every fclk cycle.

``axi_awvalid``, ``axi_wvalid`` and ``axi_bready`` are registers ANDed with the fclk ``rst_async_n``, and every
handshake inside the writer uses the gated signal, so nothing moves on a transfer that did not take place. Each
response is counted, and one other than OKAY flips the error toggle.

Depths
------

.. list-table::
   :header-rows: 1
   :widths: 24 12 64

   * - storage
     - depth
     - reason
   * - seal queue
     - 26
     - see below
   * - data FIFO
     - 128 beats
     - two 128x64 register files; the pointer round trip is under 10 cycles, so the rest absorbs AXI back-pressure
   * - header FIFO
     - 32
     - covers the synchroniser latency with single-beat bursts, and 128 beats at an average of four beats a burst
   * - bursts without a response
     - 16
     - keeps the published count minus the response count under 32 + 16 = 48, inside the 6-bit Gray counters
   * - prefetch
     - 2
     - one beat in the register-file output and one from the cycle in which ``axi_wready`` fell

The seal queue depth follows from the throughput condition, which counts compression on W beats over every window
of 64 gclk cycles. At most 48 requests enter in any 64 cycles and at most two in a cycle, and one leaves every
cycle. The worst case is 48 requests in the first 24 cycles of a window, two a cycle, which builds a backlog of 24.
``req_hold`` rises when fewer than two entries are free after a cycle's pushes and pops, so with 26 entries it
never rises under the condition.

Crossings
---------

Every gclk to fclk signal passes through ``psw_async_fifo``. The synchroniser is ``psw_sync``, two plain flops
(``stage0``, ``stage1``). A synchronised pointer is converted to binary and registered before use.

.. list-table::
   :header-rows: 1
   :widths: 28 14 14 44

   * - signal
     - direction
     - coding
     - latency to use
   * - header write pointer (6 bits)
     - gclk to fclk
     - Gray
     - 3 to 4 fclk cycles from the publish edge
   * - published data write pointer (8 bits)
     - gclk to fclk
     - Gray
     - read only at catch-up
   * - header storage (32 x 56 bits)
     - gclk to fclk
     - data
     - read behind the synchronised header pointer, at least two fclk edges after it was written
   * - register-file data
     - gclk to fclk
     - data
     - inside the macro, read behind the header pointer
   * - acknowledge (2 bits)
     - gclk to fclk
     - see the reset protocol
     - 2 to 3 fclk cycles
   * - gclk in reset (1 bit)
     - gclk to fclk
     - level
     - 2 to 3 fclk cycles
   * - header read pointer (6 bits)
     - fclk to gclk
     - Gray
     - 3 to 4 gclk cycles, frees header entries
   * - data read pointer (8 bits)
     - fclk to gclk
     - Gray
     - 3 to 4 gclk cycles, frees data entries
   * - response count (6 bits)
     - fclk to gclk
     - Gray
     - 3 to 4 gclk cycles, compared with the header write pointer for ``write_idle``
   * - fclk state (2 bits)
     - fclk to gclk
     - Gray, see the reset protocol
     - 2 to 3 gclk cycles
   * - fclk in reset (1 bit)
     - fclk to gclk
     - level
     - 2 to 3 gclk cycles
   * - error toggle (1 bit)
     - fclk to gclk
     - toggle
     - 2 to 3 gclk cycles, one ``axi_error_pulse`` per change

An error toggle level lasts at least one fclk period, which is longer than a gclk period, so gclk sees every
change. The constraints bound every path between the two clocks to 1,111 ps with hold cut. The header storage
read is the only path that is not a synchroniser input, and the bound leaves it settled before its pointer is
used.

Reset protocol
--------------

Each reset pin drives a ``psw_reset_sync`` in its own domain. ``rst_async_n`` asserts at once and releases after
two edges. It gates only the AXI handshakes (and ``bin_ready`` at the top). ``rst_sync_n`` is one more register,
so its assertion is clocked as well, and it resets all internal logic and pointer control.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - reset
     - effect on the write side
   * - gclk alone
     - The seal queue and the open and closing bursts are reset. The working data write pointer is moved back to
       the published one, which drops the beats of unpublished bursts. The published pointers and the header
       storage are kept, so published bursts still drain to memory.
   * - fclk alone
     - The AXI writer is reset and every burst published before the catch-up is lost. The gclk side stops
       publishing, raises ``fclk_down`` and ``req_hold``, and keeps its seal queue and unpublished beats, which
       are written after the catch-up. The fclk side leaves reset by taking the synchronised write pointers as
       its read pointers and as its response count.
   * - both
     - While gclk is in reset and sees fclk in reset, it clears its write pointers and the acknowledge. fclk
       then catches up to the cleared pointers. This is the only reset that clears the pointers.

The fclk side keeps a two-bit Gray state that is odd while it is down. The gclk side acknowledges a down state by
echoing it.

#. When ``f_rst_n`` asserts, the fclk state steps to the next odd value (00 to 01, 11 to 10). With gclk also in
   reset it is set to 01 instead, which also gives it a known value after power-up.
#. gclk sees the odd state. It stops publishing in the same cycle, drops ``wr_fclk_ok`` and stops using the
   fclk pointers. When the state has been stable for a cycle, fclk is out of reset and no clear is in progress,
   it sets the acknowledge to that state.
#. After its reset ends, fclk waits until the acknowledge equals its state, then for four more cycles, takes the
   synchronised write pointers and in the next cycle steps the state to the next even value.
#. gclk sees the even state, waits until it has held for three cycles so that the pointer synchronisers show the
   new read pointers, then takes them and raises ``wr_fclk_ok``. ``fclk_down`` and ``req_hold`` fall.

The acknowledge of an earlier down state never matches, because the fclk state passes through the other odd value
before it returns to the same one. The bench measures 22 to 23 ns from the release of ``f_rst_n`` to the fall of
``fclk_down``.

Each reset pin must stay low for at least four cycles of its own clock. A full reset needs both pins low together
for at least eight fclk cycles, so that each side sees the other in reset through its synchronisers. Shorter
overlaps act as two one-domain resets: the pointers stay consistent but are not cleared. After power-up a full
reset is required, since it is what gives the pointers and the fclk state known values.

Verification
------------

``tests/unit/run_write_side.sh`` builds ``tests/unit/write_side_tb.sv`` with Verilator (``--binary --timing``, four
build jobs, random initial values) into ``build/unit_write/`` and runs it. The bench drives the builder like the
core (requests at most when ``req_hold`` is low, one or two a cycle) and plays an AXI slave in fclk with random
ready and response delays. It follows every request into a FIFO beat and a published burst, and requires each
AXI burst to be the next published one with the same beats, strobes and ``wlast``. After an fclk reset it may skip
bursts published before the catch-up. Memory is committed only at ``wlast``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - phase
     - checks
   * - power-up
     - pointers cleared, fclk side up, no AXI handshake signal high while ``f_rst_n`` is low
   * - mixed traffic
     - blocks, runs across 4 KiB pages, head words with rewrites, interleaved blocks, a partial word after a run,
       request gaps, 70% ready on AW and W, 5% error responses; one ``axi_error_pulse`` per error response
   * - throughput
     - 1,024 consecutive chunks with both ready signals high: one W beat every fclk cycle
   * - gclk reset, three times
     - in mid-burst with published bursts held back by AXI; dropped beats never reach AXI, published bursts drain
   * - fclk reset, three times, and twice in a row
     - in mid-W-burst; ``fclk_down`` and ``req_hold`` high during the reset, no stale or repeated burst after it
   * - full reset, twice
     - pointers cleared while both are in reset, traffic resumes
   * - staggered resets
     - minimum-width resets of both domains at 0 to 7 gclk cycles apart, in either order
   * - every cycle
     - AXI field ranges, no 4 KiB crossing, AW and W stable while waiting, ``write_idle`` low in the cycle after an
       accepted request and high only when every surviving request is in memory, memory equal to the requests in
       acceptance order after each phase

Seed 1 passes with 9,698 requests in 1,521 bursts over 20 us of simulated time, and seeds 2 to 40 pass as well.
The simulation takes under 0.2 s and the build about 9 s.

The bench was run on 21 deliberately changed copies of the RTL. It fails on 15 of them, among them the missing
pointer rewind on a gclk reset, read pointers cleared on an fclk reset, an ungated ``axi_awvalid``, an ignored
block_last, ``write_idle`` without the response count, publishing while fclk is down, adopting pointers without the
acknowledge, a partial word joining a burst, a burst crossing a 4 KiB page, a seal queue one entry short of its
margin and a read stage limited to one beat in flight. The six changes that pass all remove protection against
synchroniser skew or unknown values (the one-cycle stability of the acknowledge, the settle counts on both sides,
the clear of the acknowledge in a full reset, the power-up state and the acknowledge held off during an fclk
reset). A zero-delay two-state simulation with ideal synchronisers cannot show them. A four-state power-up run in
Icarus was made on the write side alone (not kept in the repository): with the power-up state every status and handshake output is known
after the reset, and without it ``req_hold``, ``write_idle``, ``fclk_down`` and ``axi_wvalid`` are unknown.

Size
----

Yosys (``read_slang``, ``synth``, then ASAP7 LVT mapping with ``dfflibmap`` and ``abc``) on the write side alone,
with the reset synchronisers and ``cg_wr``:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - module
     - cells
     - flops
   * - ``psw_seal_queue``
     - 12,834
     - 4,721
   * - ``psw_burst_builder`` with the seal queue
     - 13,095
     - 4,878
   * - ``psw_async_fifo``
     - 6,210
     - 1,994
   * - ``psw_axi_writer``
     - 964
     - 566
   * - write side, flattened
     - 34,854
     - 7,444

The seal queue dominates. Its entries sit in two interleaved banks, so each entry has one write source and a hold
select. A single bank with a choice of two sources cost 19,310 cells. The figures are generic mapping estimates,
without sizing or scan.

Known limitations
-----------------

- The 26-entry seal queue holds 4,706 bits. In the flow's mapping of the whole block it takes 25,299 of the
  95,193 cells with every module kept, and 4,409 of the 14,855 flops of the flat netlist, where equal strobe
  bits share a flop (*Bergamot-PSW specification*, Size).
- The acknowledge and settle counts guard against synchroniser skew that RTL simulation does not model. Their
  margins rest on the minimum reset widths above.
- An fclk reset that falls in the few cycles after a B response with an error can drop that response's
  ``axi_error_pulse``. The data-lost status is set in that case anyway.
