Detailed route of the route-4 database (run route-5)
====================================================

Run route-5 starts from the globally routed database of route-4 after the one-off stage
``flow/eco_macro_rise.tcl`` (commit 8a66012). That stage moved the ten macros up by 0.024 um onto the M4
tracks, found the placement legal afterwards, built the power grid again and routed globally again::

    [INFO FLW-0931] 10 macros moved onto the M4 tracks
    Total          5171217       1068083           20.65%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 794539 um

Detailed routing then ran on 8 threads (``make route finish`` of the flow, 31 GB at its peak). Pin access
found an access point for every macro pin, and no DRT-0255 came. The first pass took 30 minutes and left
26,996 violations, most of them on M2 at the cell pins::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    EOL                  0   1531      0    271      0     80      0      4      0      7      0      0
    Metal Spacing      145    634      0    581      0    149      0     10      0    145      0      1
    Recheck             29   5226      0   3170      0    528      0    410      0    159      0     39
    Short                0   2370     88    527      8    116      4     17      0     49      7      8
    eolKeepOut           0   9204      0    895      0    338      0     12      0      8      0      0

The repair iterations then cleared them: 2,743 after the first (about 30 minutes), 1,715 after the second,
57 after the third, then 19, 3, 2, 1 and none. Detailed routing took 6,067 s (101 minutes) in all and ended
clean, with 618 mm of wire and 989,224 vias on M2 to M7. Fill cells followed (``5_route.odb``).

.. list-table::
   :header-rows: 1

   * - iteration
     - 0
     - 1
     - 2
     - 3
     - 4 to 9
     - end
   * - violations
     - 26,996
     - 2,743
     - 1,715
     - 57
     - 19 to 1
     - 0

Not done in this run: the GDS merge and the flow's final report were still running when the session's
landing time came, and the sign-off run on the routed database was only started (placement, macros, grid,
routing and the timing checks on ``5_route.odb``); their results are not in this record. The routed database
carries the one-off macro move; the flow from the new floorplan (commit 167e544) has been run through the
clock tree only (run cts-4).

First checks of the routed database
-----------------------------------

The flow's finish stage then wrote ``6_final.odb`` and ``6_final.gds``; nothing was run on them in this session.
On ``5_route.odb`` (routed, with fill), sign-off's placement (4 of 4) and macros (11 of 11) passed and grid
failed::

    FAIL  grid         6 of 7 items passed, 129 s
            fail pins: 257752 supply pins are on no net of their kind (global_connect ties cells that
            were added late): FILLER_0_2/VDD, FILLER_0_2/VSS, ...

The fill cells of the route stage get no ``global_connect``; whether the finish stage adds it was not checked.
The routing and timing checks were still running at the session's landing time.

``scripts/measure_clocks.tcl`` on ``5_route.odb`` with extracted parasitics::

    corner clock  parasitics   sinks   insertion_ps    skew_ps   spread_ps gated_pct
    SS     gclk   extracted    14288          420.3      154.3        11.6      97.5
    SS     fclk   extracted      579          164.3       34.4           -         -
    TT     gclk   extracted    14288          345.1      140.5         7.9      97.5
    FF     gclk   extracted    14288          307.6      140.6         6.2      97.5
    SS gclk latest g_bank[2].u_tail.entry_tail[0][120]$_DFFE_PP_/CLK 420.3, earliest
    g_lane[0].u_lane.stage_ctrl[37]$_DFF_P_/CLK 249.5 early (297.4 late)

gclk misses both limits on wires (349.0 ps and 82.3 ps were estimated on the same tree with placement
parasitics): the latest pins are in tail bank 2, at the end of the longest branch, now routed at the default
width instead of the double-width rule that the tree was designed for. The gate outputs still arrive within
11.6 ps, and fclk meets its limits. The trunk must be designed for the wires that the router can take.
