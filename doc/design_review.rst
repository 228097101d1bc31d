Bergamot-PSW design review
==========================

The plan was reviewed against the block owner's requirements before design work began, by reviewers who had no
part in it. A second review of the plan followed while the RTL was started. Each row gives the failing case as
the review showed it, its severity, the fix now in the specification, and the testbench run (``+test=NAME``) or
flow run that covers it. The state of each test or run is kept in the README.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Bank 0 holds bin A; A1 at C1 in cycle 0, B evicts A in cycle 2, A2 reopens A in cycle 4. A2 selects its
       context in cycle 7 while A1's offset is still at C8, and is written over A1's bits.
     - high
     - Each stage (C4 values, C8 position, C10 tail) matches the bin against its open-bin register, the records
       ahead of it in the bank and the eviction buffer, and uses SRAM data only when no older record of the bin
       is in flight.
     - ``reopen``
   * - R2
     - A grant past the budget stalled the pipeline, so the flush record behind the stalled records could never
       arrive; bytes granted also missed alignment holes.
     - high
     - The budget only raises ``cp_flush_req``; grants go on to a configured heap end, compared on the bump
       pointer, and records past it are dropped with ``OVERFLOW``.
     - ``heap_end``
   * - R3
     - A reader could not tell a 128-byte from a 256-byte block, the last block's link word was never written at a
       flush, and unused bins kept stale head entries.
     - high
     - The size code sits in every link word and head entry; the flush writes a zero link word in every open
       block and zero head entries for unopened bins.
     - ``heap_end`` (stale memory, chains walked by the decoder), every run's final image check
   * - R4
     - Beats (0,0) (0,0) (0,4) (4,4) (4,4) (8,8) in bank 0 are inside the throughput condition, but every mixed
       beat was called a conflict, giving 0.83 records per lane per cycle.
     - medium
     - Slot 0 on the open bin and slot 1 on a new bin of the same bank issue together; only two new bins of one
       bank wait.
     - ``workload``
   * - R5
     - Two lanes at 2:1 need 86.4 of the 89.6 Gbit/s on W; link words, padding and head writes add 3 to 8%, and a
       registered ``axi_wready`` gave one beat every other cycle.
     - high
     - Compression is counted on W beats issued; the AXI writer moves a beat every fclk cycle with AW running
       ahead; bins near 2:1 get 256-byte blocks.
     - ``workload`` (``records_per_lane_cycle``)
   * - R6
     - With bank 2 idle and its gates closed, ``g_rst_n`` left its open-bin register and eviction valid bits
       unclocked, and the next bin-6 record was coded against stale state.
     - high
     - Every gate enable includes the synchronised reset; the context and tail gates stay open through the
       sweep.
     - ``g_reset``; four-state reset simulation (not built yet)
   * - R7
     - After ``f_rst_n`` alone the read pointers went to zero while the write pointers held, so old headers were
       issued, and a later restart was a multi-bit Gray step.
     - high
     - Pointers clear only in a full reset; the reset side catches up with the other side's pointer, which is
       ignored until a handshake says it is stable; the write pointer is published with each header.
     - ``f_reset``, ``both_resets``
   * - R8
     - The binner's records were accepted for up to three cycles after ``g_rst_n`` fell, and the AXI valids stayed
       high after ``f_rst_n``.
     - medium
     - Synchronisers of ``DFFASRHQNx1`` assert at once; ``bin_ready``, ``axi_awvalid``, ``axi_wvalid`` and
       ``axi_bready`` are ANDed with their output.
     - ``g_reset``, ``f_reset`` (assertions on every port, access in the first cycle after each reset)
   * - R9
     - With every record a new bin at the allowed rate an eviction entry is held from C1 to C11, so two entries
       allowed 0.4 of the rate.
     - high
     - Each part is written back as soon as it is final; three context and two tail entries per bank.
     - ``new_bins``
   * - R10
     - At 2:1 a 64-byte block ends every five same-bin beats; splitting each beat at a block end gave 0.83 to 0.98
       records per lane per cycle.
     - high
     - C10 seals two chunks in a cycle; only a 256-bit window overflow splits a beat.
     - ``same_bin``, ``workload``
   * - R11
     - The insertion budget left out the root clock mux and the 5% derate (334 ps against 275), and a tail SRAM
       clock pin far from its slice adds a stage.
     - medium
     - The mux and the derate are budgeted; design targets 320 ps and 60 ps derated; each SRAM clock pin gets
       its own branch end.
     - ``scripts/measure_clocks.tcl`` after clock tree synthesis, run cts-1: 323.0 ps and 71.7 ps at SS with
       placement parasitics; run cts-3 (trims at the branch ends): 349.0 ps and 82.3 ps; routed, run route-5:
       420.3 ps and 154.3 ps with extracted parasitics, both over the limits; run cts-5 (regions cut to fit
       80 um): 368.3 ps and 103.2 ps, and routed in route-6: 417.7 ps and 145.2 ps, both over the limits
       (runs/route-6.rst); run cts-11 (split leaves): 341.3 ps and 70.5 ps on the tree, and routed after the
       ECO in route-9: 391.8 ps and 130.5 ps, both over the limits (runs/route-9.rst); release 1.2, run
       route-14 (clock lines, routed trim): 324.2 ps and 69.5 ps at SS, extracted, within the limits
       (runs/route-14.rst); run route-15 (the same flow on the mended parser): 355.4 ps and 100.9 ps, over
       both, behind four slow local-tree nets (runs/route-15.rst); release 1.3, run route-16 (those nets split
       in the ECO): 336.1 ps and 78.6 ps at SS, within the limits (runs/route-16.rst)
   * - R12
     - The input arrives at 725 ps, the gate's early clock at 57 ps and the ICG enable setup is 52 ps, leaving
       about 340 ps for the enable cone.
     - medium
     - Only ``cg_in`` takes its enable from the port, through an LVT cone; ``cg_ctx[k]`` takes it from the C0
       register.
     - the ``cg_in`` gating check at SS with the built tree, run cts-1: +183.0 ps from ``bin_valid[1]``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - One bank gets new bins A, B, A, C, D, E two cycles apart. The first A's row is final in cycle 8, but D's
       read wins, so it is written in cycle 9 and its buffer entry is reused in cycle 10. The second A read the
       SRAM in cycle 4 and at C8 in cycle 11 finds no match, so it uses the stale row. Tail rows have the same gap.
     - high
     - A record of a bin that has already read its row picks up every later write-back of that row.
     - ``reopen``
   * - S2
     - Flush-done was set when the flush's writes were issued, while up to 128 beats could still sit in the FIFO
       and responses were outstanding; with ``axi_wready`` low for 1 us the reader fetched old data.
     - high
     - Write responses are counted in fclk and returned to gclk; ``FLUSH_DONE`` is set and ``cp_flush_req``
       dropped only when every write has its response.
     - ``backpressure``
   * - S3
     - A bin with a fill offset of 127 in a chunk that is not its block's last: the flush pads one zero bit, and
       the reader's end code takes its second bit from an unwritten chunk of old memory.
     - medium
     - At a flush the chunk after a tail chunk with fewer than two free bits is also written as zeros; a reader
       stops when fewer than two payload bits remain.
     - ``heap_end`` (stale memory)
   * - S4
     - ``g_rst_n`` falls just before a gclk edge while a burst is published: the asynchronously asserted
       synchroniser output reaches the synchronous resets inside the setup window, and FIFO pointers that must
       survive the reset can take a mixture of old and new bits.
     - high
     - The asynchronous output gates only the port handshakes; internal resets, pointer control and gate
       enables use a copy whose assertion is synchronised too.
     - ``g_reset``; static timing of the synchronous reset network (flow runs)
   * - S5
     - With the heap full, R2 is dropped at C8 after C4 had saved it as the bin's previous values, so a later
       R3 that fits is coded against R2, which the reader never saw.
     - high
     - A refused grant marks the bin full, and every later record of the bin is dropped until the flush.
     - ``heap_end``
   * - S6
     - Eight bins visited in order at 2.4:1 seal eight chunks in four cycles; a two-entry seal queue stalls the
       lanes to about 0.86 of the rate, and single-beat bursts of many bins fill a 16-entry header FIFO.
     - high
     - The throughput condition counts compression over every 64-cycle window; the seal queue holds 26 entries
       and the header FIFO 32, derived from the worst pattern that the condition allows.
     - ``seal_burst``

Findings from the layout runs
-----------------------------

The plan's floorplan and trunk were changed where layout runs showed a failing case. These rows record them in
the same form. The trunk changes of runs cts-12 to cts-16 (gates sized for their loads, a branch trim on the
global routes, leaves sized for their loads, no gate row driver) were read against the requirements and the
specification by a reviewer who had no part in them, and L3 to L6 are that review's findings.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - The packer region of the plan (3,729 cells at 1.4 times their area) left 11,741 units of overflow after
       three global-route iterations of run place-5, 4,990 of them inside the region and 4,058 over tail bank 0,
       where the tail traffic crossed on M6.
     - high
     - No packer region, and no M6 straps in the grid; overflow 1,081 and placed gclk slack +42.7 ps.
     - runs place-6 and place-7
   * - L2
     - Branch trims ahead of the heads stacked 111 trims, 25 heads and 11 gates within 3 um of the gate row; the
       global route of run cts-2 still had 809 units of overflow there after twenty iterations.
     - high
     - Trims stand after the head, beside the loads it drives.
     - runs route-2 and cts-3
   * - L3
     - Without the gate row driver the gclk root buffer drove 11 gate clock pins, 2 heads and 100 um of wire: 201
       ps of slew at the gate clock pins (28.6 ps with the driver), gate outputs at 175.7 to 194.2 ps (150.9 to
       157.8 ps), the latest gclk pin at 405.0 ps (375.4 ps) on the tree and 366.7 ps (361.5 ps) on the global
       routes, and setup repair from -126.4 ps (-46.0 ps) at the ``cg_tail[0]`` enable.
     - high
     - The driver stays in the gate row (the change was reverted).
     - runs cts-15 and cts-16 on one placement; ``scripts/measure_clocks.tcl``
   * - L4
     - Gate and branch sizes were chosen from timing read right after a cell swap, while the swapped cell's nets
       had no wire: the gate sizing of cts-16 reported 29.0 to 49.0 ps against 46.6 ps where the database held
       50.9 to 69.4 ps, and a branch middle read 18 to 22 ps early after a swap and back.
     - medium
     - The gates are sized from one estimate per size for all gates at once (commit 85a2354). The branch trim's
       sizing still reads timing between estimates; open.
     - gate figures of the tree step against ``scripts/measure_clocks.tcl`` on the same database
   * - L5
     - Gates sized by delay alone took RVT cells: the enable setup of ``cg_in`` grew from the 52 ps of its
       budget to 72.6 ps (cts-15), and its enable slack fell from +183.0 ps to +60.4 ps (cts-16).
     - medium
     - No RVT gate; ``cg_in`` keeps the LVT ICGx2 of the RTL or an SLVT size.
     - the ``cg_in`` gating check at SS with the built tree; setup repair of the tree step
   * - L6
     - With the branches trimmed again on the global routes, gclk still reached 403.0 ps of insertion delay and
       116.8 ps of skew at SS there (cts-12): up to 84 ps of spread inside a branch and 33 ps of derate below
       the common point.
     - medium
     - Leaves sized for their loads and level buffers at the centre of theirs (cts-15: 379.8 ps and 108.7 ps);
       R11 stayed open until release 1.2 (route-14).
     - ``scripts/measure_clocks.tcl`` with ``MEASURE_PARASITICS=global_route``

Review of the release 1.1 distribution
--------------------------------------

The release 1.1 distribution (doc/clocking.rst) was read against the requirements and the specification by a
reviewer who had no part in it, with the routed trim, the 70 um branch stages, the level split and the SLVT root
muxes as first written. The reviewer ran the routed trim on route-11's base database, OpenROAD timing in both
modes at SS and FF, the legaliser on the trimmed database and ``scripts/clock_paths.tcl`` on the global routes of
the first trial's tree; it routed nothing.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The routed trim resized the stage that a long branch wire drives through BUFx2 to BUFx12f. On route-11 that
       changed the pins of 27 branch wires (``tail_3_head_5_end``'s stage BUFx2 to BUFx6f among them), the ECO
       then routed them again (271 nets against route-11's 42), so the trim balanced wires that do not ship.
     - high
     - Run eco-8 left every first stage untouched: one wire was routed again, the skew fell to 68.3 ps, but the
       target rose from 351.0 to 366.8 ps and the insertion delay to 376.4 ps. Even a swap that is undone at once
       makes the incremental global route drop the cell's wires. The trim keeps the sizing (eco-9: 360.6 ps,
       74.3 ps) and names every branch wire that the ECO routes again (``FLW-0964``), but sign-off then missed
       hold by 7.9 ps on the rerouted branch, so the trim is not in the default flow; open.
     - ``FLW-0964`` in the ECO log; ``scripts/measure_clocks.tcl`` on eco-7 and eco-8 (runs/clock-1.1.rst)
   * - C2
     - A first stage added on a branch without one takes the wire's load pin; the timer then sees its input at
       21 ps of slew instead of 78 ps. ``tail_3_head_3_end`` came 5 ps past its aim and its pins 36 ps later than
       the repair saw them.
     - medium
     - The new stage is timed with the wire's slew (``set_assigned_transition``) as well as its delay.
     - ``routed trim`` line of that branch against ``scripts/clock_paths.tcl`` on the ECO result
   * - C3
     - The budget table gave 313 ps for the far tail branch, but the trim keeps the first stage of the branch
       that sets the target (24 ps at its fastest), route-11's own three-stage tail branch takes 115.6 ps, and
       the level split does not reach that branch's tree: 345 to 357 ps.
     - high
     - The budget is corrected from the measured figures of the next run (runs/clock-1.1.rst); the release is
       judged on measured figures only.
     - ``scripts/measure_clocks.tcl`` and ``scripts/clock_paths.tcl`` on the attempt's ECO result
   * - C4
     - The level split also split tree roots. A root's copy hung on the branch wire, and one trim stage then drove
       two roots 43 um apart (67 ps, 151 ps of slew on the global route), making ``tail_0_head_3_end`` the latest
       branch at 452.3 ps on the first trial's global route.
     - high
     - Roots are not split; a crowded root gets a level of two buffers below it (run cts-19; its tree changes
       stand in the flow behind ``CLOCK_TREE_FAR_BRANCHES=1``, off by default).
     - ``FLW-0934`` of the tree step; ``scripts/clock_paths.tcl`` on cts-19's routed base

The reviewer found no fault in the enables (the gates' own clocks do not move; the worst enable setup goes from
89.4 to 88.1 ps, hold stays over 190 ps), the gate output spread (the change touches only the shared root mux
above the gates), scan shift (AO22x2_SL has the LVT cell's pins and function; scan_clk loses 4.1 ps at SS and 1.2
ps at FF, alike on both trees), scan hold between regions (the ECO's repair sees both modes at FF; after the trim
the worst hold was 5.6 ps), IR drop (no macro moves), or the density of the tail corner (43% of its row area is
filler; legalising the trimmed database moved no register, tree buffer or macro).

Review of the plan to route the far branch wires first
------------------------------------------------------

The plan in doc/clocking.rst (Far branch wires routed first) was read against the requirements and the clocking
notes by a reviewer who had no part in it. The reviewer timed route-11's base and ECO databases and eco-9's result
in OpenROAD at SS and FF, read the global route guides of route-11's ``5_1_grt.odb`` and the logs of the
clock-first probe and of eco-9; it routed nothing. The last column names the check that each attempt carries and,
where it has run, what lines-1 (runs/clock-1.1.rst) showed.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - The routed trim probes every first stage through its sizes inside the ECO's incremental global route, which
       drops the wires of each swapped cell, so the ECO routes all six far branch wires again among the finished
       signals (``FLW-0964`` lists 64 branch wires in eco-9 and eco-11). Wires routed first would not ship.
     - high
     - Size the first stage of each long branch at the tree step (``BUFx6f`` in SLVT is the fastest first stage
       on all six far branches), give a branch without a stage its first one there, and keep every first-stage
       probe out of the incremental global route. Done after the global route rather than at the tree step
       (``flow/clock_lines.tcl``, 25 stages); a branch without a first stage still gets one in the ECO.
     - ``FLW-0964``: lines-1 routed one branch wire again, ``clock_cg_tail_3_head_3_end_out``, the branch that
       took a new first stage
   * - F2
     - The detours and the M2 to M4 pieces are already in the global route: ``tail_1_head_7_end_out`` has a
       153.3 um guide (35.9 um on M2 to M4) for 87.4 um of distance, ``tail_2_head_4_end_out`` 147.6 um on M5 to
       M7 for 99.1 um. The clock-first probe laid 34,505 um of clock wire against 34,484 um routed with the signals,
       so a detailed route that goes first on the same guides gives the same wires.
     - high
     - Change the global routes of the far branch nets (guides written along the line on M5 to M7, or the clock
       nets routed globally alone before the signals), then route them in detail first. Guides are written
       along the line on M6 and M7 (``CLOCK_LINES=1``); the trunk nets are routed with the signals, since the
       session that routed them alone stopped with ``DRT-0300``.
     - Lines-1: guides 1.07 to 1.11 times the distance on the six far wires, no M2 to M4 guide outside the pin stacks; routed, at
       most 1.1 um of each on M2 to M4
   * - F3
     - The expected gain counted the first stage of ``tail_3_head_5_end`` twice: its floor already has that stage
       at its fastest size, which gains only 3.6 ps more at 51 ps of slew. With all four far wires on their lines
       the target is about 331 ps and the latest pin 339 to 342 ps, set by ``tail_2_head_6_end``; if that wire
       keeps its route the latest pin stays at 352 to 354 ps.
     - medium
     - The plan's figures are corrected (doc/clocking.rst), and each attempt reports which far wires came onto
       their lines.
     - ``routed trim`` floor lines of the attempt; ``scripts/measure_clocks.tcl`` on its ECO result
   * - F4
     - The gain is wire delay, so it reaches FF almost whole. With each far branch earlier by its wire excess, 21
       endpoints a clock go below zero hold at FF on route-11's ECO database, 18 of them tail SRAM write-data pins
       (worst ``g_bank[0].u_tail.entry_tail[0][29]`` to ``wd_in[29]``, +7.1 ps now, about -9.7 ps after).
     - medium
     - A hold repair at FF in both modes on the extracted clock-first wires before the full detailed route, and
       the ECO's repair rounds on each routed result. The repair before the full route is not done.
     - Lines-1: hold -20.9 ps on the routed base before the trim, 1 hold buffer in the ECO and 3 in its round;
       sign-off's slack group missed an output hold budget in shift by 3.7 ps on 8 AXI outputs
   * - F5
     - The hand-over between the two routing sessions is undefined: the probe cleared the guides of every signal
       net and made them special, and the full route needs those guides back, the special flags cleared and the
       kept nets' own guides removed.
     - medium
     - Restore the signal guides from ``5_1_grt.odb`` (``copy_guides``), clear the flags and the kept nets' guides
       in the detailed route's hook, and fail the run on an unguided signal net or a kept wire that changed. Not
       needed while the trunk nets are routed with the signals in one detailed route.
     - The probe session of lines-1 restored the guides (``copy_guides``) but never reached that step
   * - F6
     - The ECO's fallback (``ECO_ROUTE_ALL=1``) destroys every wire, the kept clock wires too.
     - low
     - Leave the kept clock nets out of the fallback, or make it fail when it would route one. Done at 2aac6c2:
       the fallback keeps the 121 trunk nets' wires.
     - A forced fallback on a copy of an ECO database; not run
   * - F7
     - The cost of the first session was never measured: the probe's first pass took 6.75 minutes and 20.9 GB and
       was stopped at 1,982 violations.
     - low
     - The attempt records the first session's time, peak memory and violation history.
     - Lines-1: 126, 1 and 0 violations in three passes, 7.3 minutes, 14.5 GB
   * - F8
     - The plan cited a run without a record, and the README and a pending row still called the routed trim
       optional after it became the default.
     - low
     - Eco-11 is recorded in runs/clock-1.1.rst, and the README and the pending rows follow the default.
     - runs/clock-1.1.rst, README

The reviewer found the plan sound on the enables (worst enable setup +89.4 ps at SS, hold +196.1 ps at FF, no worst
enable path from a far branch), the gate output spread (13.4 ps, fed only by nets common to every gate), the net
counts (118 trunk nets with 7,672.7 um of wire, 1,301 tree and 299 trim nets), scan shift through the root mux
(scan_clk and gclk give the same hold slacks below it), pin access among kept wires, and memory (the sessions run
one after the other, so the peak stays at the full route's 32.3 GB).
