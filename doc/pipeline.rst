Pipeline timing
===============

The gclk pipeline of the specification (C0 to C11) is built with one register stage per row of its pipeline
table. This note gives where each stage stands against the 1111 ps period at SS after placement, so that the
next RTL change goes where the slack is short. The figures come from run place-3 (commit 65632ff, the CI
run on a clean clone): SS corner, ideal clocks, placement parasitics, 5% derates, 33 ps setup uncertainty on
gclk and 43 ps on fclk, after the flow's setup repair at placement.

Worst slack by path
-------------------

Endpoints within 150 ps of failing, grouped by the unit of their start and end register:

.. list-table::
   :header-rows: 1

   * - path
     - stage
     - worst slack (ps)
     - endpoints
   * - lane control to the context bank's ``open_position``
     - C8 fill-offset recurrence with the allocator's grant
     - -13.2
     - 140
   * - lane control to the allocator's bump pointer
     - C8 grant
     - -10.0
     - 22
   * - context bank to context bank
     - C8 result into the eviction buffer
     - -6.8
     - 71
   * - allocator flush mask to the seal queue
     - flush writes
     - -1.0
     - 3,068
   * - lane to the seal queue
     - C10 seal
     - 4.7
     - 790
   * - allocator heap base to block base
     - flush address
     - 8.2
     - 48
   * - lane to the tail banks
     - C9 and C10 tail select
     - 27.5
     - 24
   * - seal queue to the FIFO's register files
     - burst write
     - 21.7
     - 40
   * - ``axi_wready`` to the AXI writer
     - fclk port input
     - 88.8
     - 8

Every other stage has more than 150 ps. The SRAM reads (C1 to C3) and the input register have no logic on
their paths and sit well inside the period.

The C8 recurrence
-----------------

C8 is the one path that cannot be pipelined, since back-to-back records of one bin issue every cycle. Its
worst path starts at the lane's C8 control (bank and new-bin bits), selects the bin's position from the
bank's open register or the source row, tests whether the code fits the payload left, asks the allocator for a
block when it does not, and selects the result into ``open_position`` through the grant. Before the flow's
setup repair (run place-1) this path missed by 648 ps, mostly from weak drivers: an SDFHx1 driving 19.5 fF with
a 251 ps slew, repeated on three more nets. Repair upsized those cells and swapped 181 cells to a faster
threshold, which left -25.4 ps (place-2) and -13.2 ps once the placer no longer chased ``scan_en`` (place-3).

The remaining margin was thin, and the tree's skew takes some of it, so C8 was restructured (commit
4228c9e). With one lane the tests of C8 (fit, full mark, size class, end offset, new ratio) are computed at C7
for each outcome of the record ahead and registered, the allocator keeps its fit for each block size and the
room below the heap end in registers, and the bank selects are registered once per bank. C8 is then a select
of registers, an AND with the allocator's fit and the result select. In the CI run on a clean clone of that
commit (run place-4) the placed design meets setup on every clock::

    SUMMARY mode func clock gclk setup_wns_ps 5.3 setup_tns_ps 0 setup_failing 0 hold_wns_ps 30.6 hold_failing 0
    SUMMARY mode func clock fclk setup_wns_ps 127.9 setup_tns_ps 0 setup_failing 0 hold_wns_ps 31.2 hold_failing 0
    SUMMARY mode shift clock scan_clk setup_wns_ps 5339.9 setup_tns_ps 0 setup_failing 0 hold_wns_ps 30.6 hold_failing 0

The table above is from place-3 and was not made again for place-4. Before the flow's setup repair a trial
placement of the new RTL still missed by about 134 ps, on the context bank to the packer's C7 tests (from the
north-west banks to the inner corner) and on the slot 0 block size into the allocator's next state. Repair
closes both.

Without the packer region (run place-7, commit 6708f07) the placed gclk slack rose to +42.7 ps, because the
funnels are no longer squeezed into a corner box away from the lanes and tail channels. After the tree and the
repair at global route (run route-4), the worst setup endpoint at SS was +0.3 ps with global-route parasitics.
