Fourth route (run route-4) and the macro track fix
==================================================

Run route-4 took cts-3 (commit f3e485d, placement of place-7) through the flow's route stage at commit a53eee7,
on 8 threads, with the clock wire rule taken off 157 trunk nets before global routing. Global routing then
converged: 77 units of overflow after five iterations, 2 after ten and none at the end, with 787 mm of wire.
The repair at global route found 1,181 setup endpoints and brought the worst to +0.3 ps with 116 resized cells
and 7 buffers. Hold repair took 45 minutes for 39 buffers and stopped short (RSZ-0064), with the worst hold
endpoint 24.7 ps inside the 15 ps margin, on a scan input (``g_bank[1].u_tail.open_tail[39]/SI``).

Detailed routing stopped after 15 minutes, a fifth of the way through its first pass::

    [ERROR DRT-0255] Maze Route cannot find path of net g_bank\[1\].u_tail.sram_rdata\[52\] in worker of
    routeBox ( 223440 15960 ) ( 227430 19950 ).
    Failed to find a path between pin g_bank\[1\].u_tail.u_sram.u_ram/wd_in[27] and source aps:
    ( 307 389 3 ) (Idx) / ( 223440 48108 ) (coords)

All 34 nets named were SRAM data and address pins, of context banks 0 and 1 and tail bank 1, about one pin
in twenty-five. The kit's SRAM and register file pins are M4 rectangles one track width tall (0.024 um), at
a pitch that is a multiple of the M4 track pitch (0.048 um). The M4 tracks start at 0.012 um, and every macro
stood on the row grid (1.08 um and 96.12 um above the die's origin, both an odd multiple of 0.024 um), so every
pin centre lay halfway between two M4 tracks and touched neither. The router reached most pins with an off-track
jog or a via to M5, where all pins of one macro edge share one M5 track, and failed on the rest.

From commit 8a66012 the macro placement moves each macro up by the distance that puts its lowest M4 pin centre
on a track (``flow/macro_tracks.tcl``); that is 0.024 um for all ten macros here, which keeps every macro inside
the core and off the rows. The floorplan check allows a macro up to one M4 pitch above its grid place. For this
session's database, ``flow/eco_macro_rise.tcl`` moved the ten macros of the route-4 database the same way,
built the power grid again and routed globally again, and detailed routing restarted from there (run route-5).
The full flow from the new floorplan has not been run yet.
