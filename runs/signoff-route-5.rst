Sign-off of route-5
===================

The whole ``signoff run`` (every check, both modes, SS, TT and FF) ran on the ``6_final.odb`` and
``6_final.gds`` that the finish stage wrote for route-5, the route-4 database with the one-off macro move. It
took 38 minutes on 6 cores. It was not recorded in ``runs/signoff.csv``, because the database is not one that
the flow rebuilds.

Result
------

24 checks passed, among them lvs, grid (the finish stage connects the fill cells, so the failure on
``5_route.odb`` is gone), routing, ir, power, corners, macros, crossings, equiv and gatesim. Five failed::

    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 180 pins over; worst _103714_/A1 0.4485 ns (at most 0.32)
    FAIL  slack        32 of 39 items passed
            fail setup/func/SS: -0.13264 ns (at least 0), u_allocator.mask[7]$_SDFFE_PN0P_/QN to
                 u_burst_builder.u_seal_queue.bank1[7][25]$_DFFE_PP_/D; 313 of 30979 endpoints miss
            fail hold/func/FF: -0.036951 ns (at least 0), g_bank[3].u_tail.source_tail[32]$_DFFE_PP_/QN to
                 g_bank[2].u_tail.source_tail[17]$_DFFE_PP_/SI; 186 of 30938 endpoints miss
    FAIL  clocks       8 of 13 items passed
            fail port_skew/func/SS/gclk: 0.086468 ns (at most 0.05555); 2 of 539 port registers over
            fail slew/func/TT: 113.75 ps (at most 60), g_bank[3].u_tail.source_tail[74]$_DFFE_PP_/CLK
    FAIL  drc          3 of 5 items passed
            fail rule/M6.W.2: 462 of 'Max. vertical width of M6 : 640nm'; stock blocks have none
            fail rule/V7.M7.EN.1: 116 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm'
    FAIL  record       (no record was asked for)

Static IR drop passed at 1.34% on VDD and 1.03% on VSS against 3%, fed over the M9 pins.

Causes
------

**Clock wires.** A probe of every branch on ``5_route.odb`` (arrival at the head, at its first load and at the
sinks below it, SS, extracted against placement estimates) showed the long branches to the tail banks 80 to
120 ps slower than estimated::

    branch                    head Y   first load   sinks (min / max)   estimate of the first load
    clock_cg_tail_2_head_1     159.3        280.3       412.6 / 420.3          201.8
    clock_cg_tail_3_head_1     159.3        251.1       375.5 / 383.4          203.4
    clock_cg_tail_1_head_0     165.2        181.2       297.5 / 402.7          183.9

The routed ``clock_cg_tail_2_head_1_out`` has 72 um of M2, 21 of M3 and 35 of M4 beside 110 um of M5 and M6,
and 6.5 kOhm against the 3.1 kOhm of the estimate on M5 and M6. The global route of route-5 was the one-off run
after the macro move, outside the flow's global route stage. ``flow/route_setup.tcl`` now sets the clock layers
M5 to M7 again before every global route. The branches within a region also spread: the second part of each
tail region and of the lanes spanned 110 to 131 um, and their local trees spread 38 to 49 ps even on estimated
wires. The regions are now cut until every part fits 80 um.

**Hold buffers.** Of the 5,263 hold buffers of cts-4, 2,176 sat on the 1,821 scan links between two local
trees and 2,311 on the 13,022 links inside one. The chains are now stitched through one local tree after
another (``flow/scan_stitch.tcl``).

**Power grid.** Every M6.W.2 fault lies where an M5 strap meets an M8 strap (x on the 4.05 um M5 spacing, y on
the 3.24 um M8 spacing). The via stack from M5 to M8 leaves an M6 pad as tall as the 1.6 um M8 strap, and M6 may
be at most 0.64 um wide across its direction. The V7 enclosure faults sit on the same crossings.

**Slew and slack.** The setup and slew misses come with the late tail branches. A post-route ECO
(``flow/eco.tcl``) on this database read the same figures from its own extraction (setup -132.6 ps, hold
-37.0 ps, 187 slew misses), so it repairs against what sign-off sees.

Not run
-------

The project's own scripts (scan shift simulation, hand-off views, SLVT share) were not run on this database.
