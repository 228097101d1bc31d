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

Each repair iteration took about half an hour at this count, so the run could not reach a clean route, the
GDS and the sign-off run within the session; it was stopped with the session. The state at the stop is in
runs/runs.csv.

Not done: the routed database, GDS, ``signoff run`` on them, the clock and IR measurements on wires. The
violations are mostly pin access on M2 in dense rows; the next run starts from the new floorplan with the
macros on the tracks (the CI run of commit 167e544 placed it: gclk +48.3 ps, fclk +139.5 ps, 83,642 cells,
56.4% of the L, 5.0% SLVT), and its first detailed pass is to be judged against this one.
