Bergamot-PSW interface
======================

This note gives everything that can be seen at the ports of ``bergamot_psw``: the ports, the binner link and
its record formats, the configuration registers, the coded stream in memory, the AXI writes, the status outputs
and the resets. A testbench and a reader of the parameter stream are written from it. The numbers given here are
given once; other documents refer to this one.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - port
     - dir
     - clock
     - function
   * - ``gclk``
     - in
     -
     - core clock, 900 MHz (1.111 ns), west edge
   * - ``fclk``
     - in
     -
     - fabric clock, 700 MHz (1.428 ns), south edge, asynchronous to ``gclk``. Either clock may run below its
       rated frequency, but ``gclk`` must always be faster than ``fclk``
   * - ``scan_clk``
     - in
     -
     - scan shift clock, 100 MHz, west edge
   * - ``g_rst_n``
     - in
     - async
     - reset of the gclk domain, active low
   * - ``f_rst_n``
     - in
     - async
     - reset of the fclk domain, active low
   * - ``bin_valid[1:0]``
     - in
     - gclk
     - slot valid; slot 1 is valid only with slot 0
   * - ``bin_rec0[95:0]``, ``bin_rec1[95:0]``
     - in
     - gclk
     - records of slot 0 (older) and slot 1
   * - ``bin_ready``
     - out
     - gclk
     - the block takes the beat; a register output
   * - ``cp_flush_req``
     - out
     - gclk
     - projected heap use is over the budget; a register output
   * - ``cp_status[7:0]``
     - out
     - gclk
     - status bits, see `Status`_; register outputs
   * - ``axi_aw*``, ``axi_w*``, ``axi_b*``
     - 
     - fclk
     - AXI4 write channel, 128-bit data, see `AXI writes`_
   * - ``scan_mode``
     - in
     - static
     - 1 selects ``scan_clk`` at both clock roots and holds the reset synchronisers out of reset
   * - ``scan_en``
     - in
     - scan_clk
     - 1 shifts the scan chains and holds every regional clock gate open
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - scan_clk
     - chain ends; chains 0 to 6 hold gclk registers, chain 7 fclk registers

Functional mode is ``scan_mode`` = 0 and ``scan_en`` = 0. Scan shift mode is ``scan_mode`` = 1 and ``scan_en`` = 1.
Scan flops are SDFH cells, which have only an inverting output, so a chain inverts every bit an odd number of
times when it has an odd number of flops. The chains are listed in the scan report of the flow.

Binner link
-----------

A slot transfers on a rising ``gclk`` edge when its ``bin_valid`` bit and ``bin_ready`` are both high. The two
records of one beat are accepted together, and slot 0 is older than slot 1. ``bin_valid`` = ``2'b10`` is a
malformed beat: it is dropped and sets ``TYPE_ERROR``. The binner holds a beat stable until it transfers.
``bin_ready`` is a register output, so the block keeps a two-beat skid buffer, and it is low while ``g_rst_n``
is low and during the clearing sweep. It is also low from the edge that takes a beat holding a configuration
record until the edge at which that record takes effect, and for a ``FLUSH`` record until the edge after the one
that sets ``FLUSH_DONE``, so no beat is taken behind such a record.

Record formats
~~~~~~~~~~~~~~

Every record is 96 bits. Bits that a type does not name are ignored.

.. list-table::
   :header-rows: 1

   * - bits
     - vertex (type 0)
     - primitive (type 1)
     - configuration (type 2)
   * - 95:94
     - ``2'b00``
     - ``2'b01``
     - ``2'b10``
   * - 93:84
     - bin
     - bin
     - ignored
   * - 71:48
     - X, 24-bit fixed point
     - ignored
     - ignored
   * - 47:24
     - Y
     - I0 in 47:32, I1 in 31:16
     - 39:32 register address
   * - 23:0
     - Z
     - I2 in 15:0
     - 31:0 register data

Type 3 is reserved: such a record is dropped and sets ``TYPE_ERROR``. A bin is one of 1,024; bin ``b`` belongs to
context bank ``b[1:0]`` and row ``b[9:2]``.

Configuration registers
~~~~~~~~~~~~~~~~~~~~~~~

A configuration record waits until every earlier record has left the pipeline, then takes effect, and later
records wait behind it. There is no read path: the registers are written only. A write to an address not listed
is dropped and sets ``REG_ERROR``. Data bits outside a register's field are ignored.

.. list-table::
   :header-rows: 1
   :widths: 8 18 16 58

   * - address
     - name
     - reset value
     - field
   * - 0x00
     - ``FLUSH``
     - 
     - any write starts a flush; the data is ignored
   * - 0x01
     - ``HEAD_BASE``
     - 0
     - data[27:0] = head table address[39:12] (4 KiB aligned)
   * - 0x02
     - ``HEAP_BASE``
     - 0x0000_0010
     - data[31:0] = heap address[39:8] (256-byte aligned)
   * - 0x03
     - ``HEAP_BUDGET``
     - 0x3F_FFFF
     - data[21:0] = budget in 64-byte units, compared with projected use
   * - 0x04
     - ``HEAP_END``
     - 0x3F_FFFF
     - data[21:0] = end of the heap in 64-byte units from ``HEAP_BASE``
   * - 0x05
     - ``SIZE_LIMITS``
     - 0x0000_0053
     - data[3:0] = ``SMALL_LIMIT``, data[7:4] = ``LARGE_LIMIT``
   * - 0x06
     - ``STATUS_CLEAR``
     - 
     - each data bit that is 1 clears that bit of ``cp_status`` (bits 0 and 3 to 7)

Software changes ``HEAD_BASE`` and ``HEAP_BASE`` only after a flush or a reset, because blocks already granted
keep the addresses that they were granted under.

Coded stream
------------

Codes
~~~~~

Each vertex or primitive record is coded against the previous values of its bin. After a reset or a flush every
previous value is zero. A vertex is coded against the bin's last X, Y and Z and then becomes them. A primitive
codes I0 against the bin's last index, I1 against I0 and I2 against I1, and I2 becomes the last index. Vertex and
primitive records of one bin keep separate previous values.

For a field of width ``W`` (24 for a vertex, 16 for an index) the delta is ``d = (value - previous) mod 2^W``,
taken as a signed ``W``-bit number ``s``. Its zigzag value is ``z = 2s`` for ``s >= 0`` and ``z = -2s - 1`` for
``s < 0``, so ``0 <= z < 2^W``. ``L`` is the number of significant bits of ``z`` (0 for ``z = 0``). The field is
coded as ``L`` in 5 bits followed by the ``L`` low bits of ``z``.

A code is the 2-bit type code (``2'b01`` vertex, ``2'b10`` primitive) followed by the three fields in record
order (X, Y, Z or I0, I1, I2). Every part is written least significant bit first, so the code is the integer::

    code = type | L0 << 2 | z0 << 7 | L1 << (7 + L0) | z1 << (12 + L0) | L2 << (12 + L0 + L1) | z2 << (17 + L0 + L1)

and its length is ``17 + L0 + L1 + L2`` bits: 17 to 89 for a vertex and 17 to 65 for a primitive. The type code
``2'b00`` means the end of the block's records; ``2'b11`` is never written.

Blocks
~~~~~~

Every bin writes a chain of blocks of 64, 128 or 256 bytes in the heap, each aligned to its size. A block is a
bit string in which bit ``n`` is bit ``n mod 8`` of byte ``n / 8``. Its last 32 bits hold the link word, so a
block of ``S`` bytes has ``P = 8S - 32`` payload bits (480, 992 or 2016). Codes are placed one after another
from bit 0: a code of length ``len`` placed at fill offset ``f`` occupies bits ``f`` to ``f + len - 1``.
A code never spans two blocks.

.. list-table::
   :header-rows: 1

   * - size code
     - block
     - payload bits
     - chunks
   * - 1
     - 64 bytes
     - 480
     - 4
   * - 2
     - 128 bytes
     - 992
     - 8
   * - 3
     - 256 bytes
     - 2016
     - 16

A block pointer is the block's offset from ``HEAP_BASE`` in 64-byte units (22 bits). A link word is
``pointer << 2 | size code`` of the next block, written little-endian in the last four bytes. A head entry, at
``HEAD_BASE + 4 * bin``, has the same form for the bin's first block. A zero link word or a zero head entry means
that there is no block.

Reading a chain
~~~~~~~~~~~~~~~

A reader starts at the head entry of a bin. In each block it reads codes from bit 0: it reads the type code at
``f``; when ``f + 2 > P`` or the type code is ``2'b00`` the block's records end, and the reader follows the link
word. In an epoch without ``DATA_LOST`` and ``AXI_ERROR`` a flush guarantees that every chain reachable from the
head table ends in this way and that no bit that a reader looks at is left from an earlier use of the memory.
After either bit a write may be missing and old memory contents may stand where a chunk or a link word belongs,
so such an epoch must not be read. After ``OVERFLOW`` alone the stream is readable, with the dropped records
missing.

Allocation
~~~~~~~~~~

Grants come from a bump pointer ``B`` (64-byte units from ``HEAP_BASE``, zero after a reset or a flush). A grant
of ``s`` units (1, 2 or 4) takes ``a = B`` rounded up to a multiple of ``s``. The grant is refused when
``a + s > HEAP_END``; otherwise the block is ``a`` and ``B`` becomes ``a + s``. Grants are made in record order:
earlier beats first, and slot 0 before slot 1 in a beat.

Each bin keeps a running ratio ``r`` (4 bits). With ``q = len >> 3`` for a code of ``len`` bits, the first
record of a bin after a reset or a flush sets ``r = q``, and every later record sets ``r = (r + q + 1) >> 1``.
A grant uses ``r`` after the update for the record that needs it: a 64-byte block when ``r < SMALL_LIMIT``, a
128-byte block when ``r < LARGE_LIMIT``, and a 256-byte block otherwise. The reset limits (3 and 5) give 256-byte
blocks to bins near 2:1 and 64-byte blocks to bins better than about 3:1.

Placing a record
~~~~~~~~~~~~~~~~

The records of a bin are placed in arrival order. For a record of bin ``b`` with a code of ``len`` bits:

1. If ``b`` is marked full, the record is dropped. ``OVERFLOW`` is not set again.
2. If ``b`` has no open block, a block is granted. If the grant is refused, ``b`` is marked full, the record is
   dropped and ``OVERFLOW`` is set. Otherwise the head entry of ``b`` is written with the new block, in a write
   that carries that bin's entry alone, and the new block becomes the open block with fill offset 0.
3. If ``b`` has an open block and ``f + len > P``, a new block is granted. If the grant is refused, ``b`` is
   marked full, the record is dropped and ``OVERFLOW`` is set, and the open block stays as it is. Otherwise the
   chunk that holds bit ``f`` is written with the open bits, zero padding and the link word to the new block
   (since ``len <= 89`` this is always the block's last chunk), and the new block becomes the open block with
   fill offset 0.
4. The code is placed at ``f`` and the fill offset becomes ``f + len``. Every chunk that this fills up to its
   last bit is written.

A bin marked full drops all its records until the next flush, so every record that a reader finds decodes
against the values that the reader has decoded before it. Dropped records do not change the previous values
that a reader could see.

Flush
~~~~~

A write to ``FLUSH`` waits for every earlier record to be placed. Then, for every bin with an open block and
fill offset ``f`` in a block with last chunk ``n - 1``:

- chunk ``t = f >> 7`` is written with the open bits and zero padding (with a zero link word when ``t = n - 1``);
- when ``f mod 128 = 127`` and ``t + 1 < n - 1``, chunk ``t + 1`` is written as zeros, so that the end code read
  at ``f`` has no bit in unwritten memory;
- when ``t < n - 1``, chunk ``n - 1`` is written as zeros, so that its link word is zero.

For every group of four bins (``4g`` to ``4g + 3``) that holds a bin with no open block, one 16-byte write at
``HEAD_BASE + 16g`` writes zero head entries with the byte strobes of those bins only. Then every bin's state is
cleared, the bump pointer returns to zero, and ``cp_flush_req`` falls, ``FLUSH_BUSY`` falls and ``FLUSH_DONE`` is
set in the same cycle. ``FLUSH_DONE`` is set only after every write of the flush and of the records before it
has received its write response, so a reader can start when it sees the bit. Records after the flush record wait
until the flush is done.

Order of the writes
~~~~~~~~~~~~~~~~~~~

Between two flushes every write goes to a different address, or to different bytes of one head-table beat, so
the memory image after ``FLUSH_DONE`` does not depend on the order in which the writes are issued. The order of
the writes of different bins is free, and so is the order of the flush's writes. The writes of one bin's chunks
are issued in the order in which the chunks are filled. Writes after a flush are issued after every write before
it has its response.

AXI writes
----------

.. list-table::
   :header-rows: 1

   * - signal
     - value
   * - ``axi_awaddr``
     - byte address of the first beat, 16-byte aligned
   * - ``axi_awlen``
     - beats minus one, 0 to 15
   * - ``axi_awsize``
     - ``3'b100`` (16 bytes), constant
   * - ``axi_awburst``
     - ``2'b01`` (INCR), constant
   * - ``axi_awcache``
     - ``4'b0011`` (normal, non-cacheable, bufferable), constant
   * - ``axi_awprot``
     - ``3'b000``, constant
   * - ``axi_wstrb``
     - all ones, except a head-table write, which has the four byte strobes of each bin that it writes (one bin
       for a grant, one to four bins for a flush)
   * - ``axi_bready``
     - high whenever the fclk domain is out of reset, from the fourth ``fclk`` edge after ``f_rst_n`` rises

Every output is a register. A burst holds consecutive chunks of one block, so it never crosses a block or a 4 KiB
boundary. Every head-table write is a burst of one beat. There are no ID signals: the block uses one ID and
expects in-order responses. An AW is issued only when all the beats of its burst are in the block, and the next
AW can be issued while the beats of the current one are still going, so W beats leave in consecutive fclk cycles
while ``axi_wready`` is high. W beats of a burst may be issued before its AW is accepted, as AXI4 allows, and they
always follow the order of the AWs. A response other than OKAY sets ``AXI_ERROR``, and the write is not repeated.

Status
------

.. list-table::
   :header-rows: 1
   :widths: 6 16 78

   * - bit
     - name
     - meaning
   * - 0
     - ``FLUSH_DONE``
     - a flush has completed and every write before it has its response; cleared by the next ``FLUSH`` write
   * - 1
     - ``FLUSH_BUSY``
     - a flush is in progress
   * - 2
     - ``SWEEP``
     - the clearing sweep after a reset or a flush is running
   * - 3
     - ``OVERFLOW``
     - a grant was refused at the heap end
   * - 4
     - ``TYPE_ERROR``
     - a reserved-type record or a malformed beat was dropped
   * - 5
     - ``REG_ERROR``
     - a configuration write to an unknown register was dropped
   * - 6
     - ``DATA_LOST``
     - the fclk domain entered reset while the gclk domain was out of reset; writes may be missing. A full
       reset does not set it
   * - 7
     - ``AXI_ERROR``
     - a write response was not OKAY

Bits 0 and 3 to 7 are sticky and are cleared by ``STATUS_CLEAR`` or by ``g_rst_n``. ``cp_flush_req`` is set when
projected use exceeds ``HEAP_BUDGET`` and is cleared when a flush completes. Projected use is ``B`` plus 4 for
every bin with an open block, in 64-byte units. The budget never stops the binner link: records are granted
blocks up to ``HEAP_END`` and dropped after it, so the flush record can always arrive.

Resets
------

Each reset pin is asynchronous. Its assertion takes effect at once at the ports and its release is synchronised
to its own clock. A reset pin must stay low for at least four cycles of its own clock. From the moment a reset pin
falls no port of its domain accepts a transfer: ``bin_ready`` is low for ``g_rst_n``, and ``axi_awvalid``,
``axi_wvalid`` and ``axi_bready`` are low for ``f_rst_n``.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - reset
     - effect
   * - ``g_rst_n`` alone
     - The gclk logic is reset: the configuration registers return to their reset values, ``cp_status`` and
       ``cp_flush_req`` are cleared at the second ``gclk`` edge after ``g_rst_n`` falls, and the records in the pipeline and the open tails are lost. The beats of a
       burst that was not yet handed to the fclk domain are dropped; bursts already handed over still drain to
       memory. After the release the clearing sweep runs for 256 cycles with ``bin_ready`` low, and the block
       starts a new epoch: every bin has no open block and the bump pointer is zero. Head entries written before
       the reset are not cleared, so software flushes or rewrites the head table before it reads.
   * - ``f_rst_n`` alone
     - The AXI state and the beats in the block are lost. Bursts in flight on AXI are abandoned, and the
       fabric's side is expected to be reset with the same pin. The fclk domain enters reset at the second
       ``fclk`` edge after the fall. The gclk side stops handing bursts to it at the second ``gclk`` edge after
       that, and holds its pipeline and sets ``DATA_LOST`` at the fourth (each synchroniser can add one cycle).
       Bursts handed over before that may be lost. While the pipeline holds, the binner link takes beats only
       until the input register and the two-beat skid buffer are full (three beats at most). After the release
       the fclk side catches up with the gclk side, and every later write is made whole after the catch-up.
   * - both
     - Full reset. Both pins low together for at least eight cycles of ``fclk`` also clears the pointers of the
       two-clock FIFO.

In the first cycle after a reset ends no transfer is accepted until the block raises ``bin_ready`` or the AXI
valids, and a transfer offered then waits.

Throughput
----------

The block takes one record per lane per gclk cycle (two records a cycle with two lanes) under these conditions:

- each context bank sees at most one new bin in any two consecutive gclk cycles (a new bin is a record whose bin
  differs from the last record dispatched to its bank, and with one lane the two records of a beat take two
  cycles);
- over every window of 64 gclk cycles, the W beats caused by the records accepted in the window carry at most
  half of their raw bits (96 bits a record), counting every beat as 128 bits whatever its strobes, so at most
  48 beats in a window with two records a cycle;
- AXI accepts AW and W in every fclk cycle;
- no configuration record, flush or reset falls in the window.

A new bin waits until the bank's last new bin was dispatched at least two gclk cycles before. Two new bins of one
bank in one beat therefore cost one cycle with one lane and two cycles with two lanes, and with two lanes a new bin
in the beat after a beat with a new bin of its bank costs one cycle. A beat whose slot 0 is its bank's open bin
and whose slot 1 is a new bin of the same bank issues in one cycle. A record reaches its tail at most 12 gclk
cycles after it is accepted, when there is no bank conflict.
