Second global route (runs cts-2, route-2 and cts-3)
===================================================

Run cts-2 built the clock tree on the place-7 database (commit 6708f07) in 15 minutes on 8 threads. The trunk
script trimmed the branches with 111 stages and the repair added 5,045 hold buffers, most of them on scan
links (4,333 endpoints below the 15 ps margin at FF). Measured with placement parasitics::

    corner clock  sinks  insertion_ps  skew_ps  spread_ps  gated_pct
    SS     gclk   14288         347.1     81.3        7.2       97.5
    SS     fclk     579         162.6     34.2          -          -
    FF     gclk   14288         247.7     70.8        3.8       97.5

Run route-2 then took that database into the flow's global route. Overflow fell from 35,017 after five
iterations to 8,964, 1,303 and 809 after ten, fifteen and twenty, and the router then took the wire rule off
``clock_cg_tail_3_head_1`` (GRT-0273) and started thirty more iterations. The rest lay in a few cells of the
routing grid beside the gate row, each with a usage of 200 to 400 against a capacity of 11 to 23::

    (384, 16, 400, 103.74, 89.49) net:clock_gclk_free_head_1_trim_1 net:clock_gclk_free_head_1_trim_4
    (188, 19, 207, 103.17, 90.06) net:clock_gclk_driver net:clock_cg_tail_1_head_1 ...
    (overflow, capacity, usage, x, y) and the nets, from the congestion report after ten iterations

The trim stages were the cause. ``flow/cts_post.tcl`` put each branch's trims ahead of its head buffer, at the
head, so the 111 trims, the 25 heads and the 11 gates stood within 3 um of one another, and every one of their
nets had to climb from its M1 pins to the clock layers (M4 and up) inside the same grid cells. The run was
stopped after 45 minutes.

In commit f3e485d the trims go after the head, beside the loads that the head drives (the root buffer of its
local tree, or the macro clock pin), so they spread over the branch ends. The same commit names each trunk net
apart from its buffer (``_out``), because a SPEF reader takes the nodes of a net named like an instance as
that instance's pins (STA-1652) and leaves the net without parasitics. Run cts-3 rebuilt the tree on the same
placement on 6 threads (the placement stages of the commit are unchanged), with 68 trims and 5,055 hold buffers::

    SS     gclk   14288         349.0     82.3       11.7       97.5
    SS     fclk     579         165.3     35.6          -          -
    TT     gclk   14288         283.1     76.8        8.2       97.5
    FF     gclk   14288         249.1     79.1        6.3       97.5

A global route of cts-3 with three iterations left an overflow of 82, against 35,017 after five iterations
of cts-2. The price is balance: the branch middles spread from 304.8 to 338.0 ps after the trim, against
306.5 to 323.4 ps before, because a trim after the head drives the root buffer's wire and can only be sized in
the five steps of the trim list. SS skew is 82.3 ps against the limit of 80 ps, with placement parasitics.

Not checked: the hold buffers were not sorted by mode; the scan-link share is read from the names of the
worst endpoints only.

Run route-3
-----------

The flow's global route of cts-3 (commit f3e485d) went from 28,875 units of overflow after five iterations to
5,050, 1,278, 653 and 838 after ten to twenty-five. Of the 1,278 left after fifteen, 735 sat in four grid
cells, each charged about 200 by a single trunk net under the double width and spacing rule, in the open
logic area and not at the gate row::

    (186, 17, 203, 201.21, 95.76) clock_cg_tail_3_head_0_out and three signal nets
    (183, 17, 200, 116.28, 53.01) clock_cg_tail_2_head_0_out
    (183, 17, 200, 152.76, 50.16) clock_cg_tail_2_head_0_out
    (183, 17, 200, 168.72, 83.22) clock_cg_tail_3_head_1_out

After thirty iterations the router took the rule off ``clock_cg_tail_3_head_0_out`` alone (GRT-0273) and
started thirty more, as in route-1 and route-2. With three such nets or more that would take another hour and
a half, so the run was stopped after 50 minutes. From commit a53eee7 a hook before global routing
(``flow/route_setup.tcl``) takes the rule off every trunk net. The clock wire estimate of placement and of the
tree's own timing already used the default width on M5 and M6, so the measured tree above stands for wires of
that width.

Run cts-4
---------

Run cts-4 built the tree on the placement of commit 167e544 (macros on the M4 tracks, the CI run's database
place-8) on 6 threads, with 60 trims and 5,263 hold buffers. The trim after the head came out coarser still:
branch middles from 300.7 to 343.7 ps at SS against a target of 312.1 ps, with a gclk trim stage of 24.0 ps and
an fclk stage of 85.2 ps (a BUFx2 that drives the whole fclk branch net)::

    SS     gclk   14288         351.2    100.7       11.4       97.5
    SS     fclk     579         175.9     38.7          -          -
    TT     gclk   14288         268.3     75.1        7.9       97.5
    FF     gclk   14288         231.6     68.7        6.1       97.5
    MISS SS gclk insertion 351.2 ps, limit 350.0
    MISS SS gclk skew 100.7 ps, limit 80.0

The latest SS pin is in the FIFO's gclk pointers (``hdr_wptr_gray[4]``), the earliest in the lane. The trim
that stood ahead of the heads balanced the branches to 17 ps (cts-2) but blocked the global route; the trim
after the head routes but does not balance. A trim that keeps the fine steps without stacking cells at the
gate row (trims ahead of the heads, spread along each branch's first wire, or head sizing alone for the small
misses) is the next change to the trunk script.
