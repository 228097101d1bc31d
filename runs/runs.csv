run,commit,lanes,stage,cells,flops,cell_area_um2,util_pct,slvt_pct,gclk_wns_ps,gclk_tns_ps,fclk_wns_ps,fclk_tns_ps,shift_wns_ps,hold_wns_ps,overflow,drc,note
synth-lanes2,71ab11a,2,synthesis,104189,15558,12561,,12.3,,,,,,,,,first synthesis at SS; yosys cells without macros counted in cell_area
synth-lanes1,71ab11a,1,synthesis,87222,14283,10720,,11.1,,,,,,,,,LANES = 1 chosen: nearest the planned 50000 instances
place-1,df75a50,1,detailed placement,84289,14279,11829,56.5,5.8,-648.0,-114761,74.2,0,5286.2,30.6,,,placed timing at SS with ideal clocks before any setup repair; GPL RUDY 14% of tiles overflowed
place-2,ce5ff68,1,detailed placement,84301,14279,11833,56.5,6.0,-25.4,-424,74.2,0,5286.2,30.6,,,setup repair added after detailed placement: 297 cells resized (181 Vt swaps) and 11 buffers
place-3,65632ff,1,detailed placement,83862,14279,11843,56.5,6.0,-13.2,-391,88.8,0,5300.8,29.2,,,CI run on a clean clone (make test 33 min); scan_en out of the global placement timing; signoff --early passes
cts-1,f26667c,1,clock tree,,14279,,,,-27.7,,56.5,,,0.9,,,designed trunk and branch trim then setup and hold repair; SS gclk insertion 323.0 ps skew 71.7 ps; fclk 163.0 ps 34.1 ps; gate spread 8.7 ps; 97.7% gated; placement parasitics
route-1,f26667c,1,global route (not finished),,,,,,,,,,,,not cleared after 30 extra iterations,,router still iterating after 70 min when the session ended; NDR removed from six clock nets near the tail banks
place-4,4228c9e,1,detailed placement,84136,,12064,56.6,5.0,5.3,0,127.9,0,5339.9,30.6,,,C8 tests prepared at C7; CI run on a clean clone (make test 33 min); synthesis 87544 cells; signoff --early passes
place-5,eec89e9,1,detailed placement,83905,14848,12039,56.5,5.2,2.8,0,116.4,0,5328.4,30.6,11741 (3 iterations),,gate row and root muxes fixed after the tap cells; CI run on a clean clone (make test 28 min); signoff --early passes
place-6,scratch,1,detailed placement,83859,,12029,56.5,5.0,1.7,0,116.6,0,5328.6,30.6,7415 (3 iterations),,scratch variant: packer region at twice its cell area and no M6 straps; not committed
place-7,6708f07,1,detailed placement,83526,,11981,56.4,5.0,42.7,0,120.2,0,5332.2,30.6,1081 (3 iterations),,no packer region and no M6 straps; wire length 717 mm against 933 mm for place-5
cts-2,6708f07,1,clock tree,,,,,,,,,,,,,,on place-7; SS gclk insertion 347.1 ps skew 81.3 ps; fclk 162.6/34.2 ps; gate spread 7.2 ps; 97.5% gated; 111 trims; 5045 hold buffers; placement parasitics
route-2,6708f07,1,global route (stopped),,,,,,,,,,,,35017 / 8964 / 1303 / 809 after 5 / 10 / 15 / 20 iterations,,hot spot at the gate row (111 trims stacked at the heads); stopped after 45 min
cts-3,f3e485d,1,clock tree,,,,,,,,,,,,82 (3 iterations),,trims after the heads; SS gclk 349.0 ps skew 82.3 ps; fclk 165.3/35.6 ps; gate spread 11.7 ps; 97.5% gated; 68 trims; 5055 hold buffers; placement parasitics
route-3,f3e485d,1,global route (stopped),,,,,,,,,,,,28875 / 5050 / 1278 / 653 / 838 after 5 to 25 iterations,,four cells charged about 200 by single trunk nets under the wire rule; the router freed one net per 30 iterations; stopped after 50 min
route-4,a53eee7,1,detailed route (failed),,,,,,0.3,,,,,-24.7 against a 15 ps margin (global route parasitics),77 / 2 / 0 after 5 / 10 / 30 iterations,,clock wire rule off; 787 mm; DRT-0255 on SRAM pins halfway between M4 tracks after 15 min of detailed routing
place-8,167e544,1,detailed placement,83642,,11989,56.4,5.0,48.3,0,139.5,0,5351.5,30.6,,,macros on the M4 tracks; CI run on a clean clone (make test 29 min)
route-5,8a66012,1,detailed route,,,,,,,,,,,,0 after the macro move,0 (26996 after the first pass),route-4 database with the macros moved onto the M4 tracks; detailed route 101 min on 8 threads; 618 mm; 989224 vias; routed SS gclk insertion 420.3 ps skew 154.3 ps fclk 164.3/34.4 ps gate spread 11.6 ps (extracted); sign-off grid fails on the fill cells' supply pins
cts-4,167e544,1,clock tree,,,,,,,,,,,,,,on place-8; SS gclk insertion 351.2 ps skew 100.7 ps (both over the limits); fclk 175.9/38.7 ps; gate spread 11.4 ps; 97.5% gated; 60 trims; 5263 hold buffers; placement parasitics
cts-5,f446551,1,clock tree,,,,,,,,,,,,,,"run route-6's tree: regions cut until each part fits 80 um (51 gclk register branches), chains stitched by local tree; SS gclk insertion 368.3 ps skew 103.2 ps (both over the limits), fclk 175.9/43.6 ps, gate spread 19.4 ps, 97.5% gated, 159 trims, 34 heads sized down to BUFx4; 3355 hold buffers (5263 in cts-4); placement parasitics"
route-6,f446551,1,GDS,90302,,12767,58.2,6.0,-83.6,-22740,,,,2.3,0,0 (28180 after the first pass),"whole flow in one pass, 8 threads: global route 42.5 min, detailed route 79.6 min and 33.9 GB; sign-off: 24 checks pass, hold met at every corner, setup -83.6 ps at SS (812 endpoints), 276 slew misses, clock slew 187 ps at TT, DRC M6.W.2 460 and V7.M7.EN.1 110 on the 1.6 um M8 straps; routed SS gclk insertion 417.7 ps skew 145.2 ps, fclk 172.2/41.3 ps; static IR 1.94% VDD 0.91% VSS; scan shift 8 of 8 chains"
eco-1,0ff5069,1,post-route repair,,,,,,0.8,0,,,,15.0,,,"flow/eco.tcl on route-6: flavour trim of 234 clock buffers (gclk branch middles 355.8 to 424.4 ps, setup -101.4 ps after it), then 70 slew misses repaired (36 buffers, 11 resized), 34 cells resized for setup and 877 hold buffers; figures as reported after the incremental global route, not extracted; the router of the first attempt was killed for memory beside a sign-off run; the second ended after its first pass with checkConnectivity breaks on 2740 nets and a segmentation fault, so the ECO has no routed result"
cts-6,ec7df10,1,clock tree,,,,,,,,,,,,,,"tree step alone on route-6's placed database: branches over 100 um get repeaters (30), heads BUFx16f and sized BUFx12f to BUFx16f only, local trees without BUFx4; SS gclk insertion 366.2 ps skew 80.9 ps, gate spread 56.9 ps (over 30 ps: a tail gate drives up to nine BUFx16f heads), fclk 180.7/44.3 ps; 155 trims; 3488 hold buffers; placement parasitics"
cts-7,6fb0e7d,1,clock tree,,,,,,,,,,,,,,"run route-7's tree: as cts-6 with BUFx10 heads sized BUFx6f to BUFx16f; 29 branch repeaters, 129 trims; SS gclk insertion 342.2 ps skew 71.4 ps, gate spread 29.8 ps, TT 262.7/54.4 ps, FF 221.1/48.2 ps, fclk 173.2/38.9 ps at SS, 97.5% gated: every clock limit met on the tree; 3211 hold buffers; placement parasitics"
route-7,ec7df10,1,GDS,88830,,12670,58.0,6.3,33.8,0,,,,-5.5,0,2 (26806 after the first pass),"whole flow in one pass, 8 threads (tree at 6fb0e7d, global route on at a23eb30): branch repeaters, BUFx10 heads, 30 ps setup margin at global route; global route 28.5 min no overflow 782.6 mm, detailed route 121.8 min 32.0 GB, 2 M2 spacing faults left; sign-off: 23 groups pass, setup met, hold -5.5 ps shift/FF (9 endpoints), 68 slew misses at SS, clock slew 159 ps at TT, DRC clean, IR 2.23% VDD 1.65% VSS; routed SS gclk insertion 389.3 ps skew 124.2 ps, fclk 170.4/40.5 ps, gate spread 28.8 ps; scan shift 8 of 8 chains"
eco-2,abd142e,1,post-route repair,,,,,,33.8,0,,,,15.0,,,"flow/eco.tcl on route-7 without the flavour trim (with it: setup +12.1 ps, hold -27.7 ps): 21 slew buffers, 1 resize, 538 hold buffers; setup +33.8 ps, hold +15.0 ps, 26 slew misses after the incremental global route (not extracted); 1,482 nets changed, so flow/eco_route.tcl routes the whole design again; not run yet"
cts-8,b7a5b68,1,clock tree,,,,,,,,,,,,,,"route-8's tree (4 threads): cts-7's tree with 30 ps more hold margin on the synchronisers in the flow; 3310 hold buffers; tree SS gclk 342.2/71.4 ps; on its global routes (route-8's 5_1_grt) SS gclk insertion 396.2 ps skew 116.3 ps, 149 clock pins over 60 ps at TT, worst 182.6 ps"
cts-9,b7a5b68,1,global route,,,,,,,,,,,,,,"experiment on route-8's placement: sink clusters of 10 within 20 um; tree SS gclk 345.6/78.3 ps; on its global routes 113 clock pins over 60 ps at TT, worst 202.3 ps (the lane's leaves unchanged)"
cts-10,b7a5b68,1,global route,,,,,,,,,,,,,,"experiment on route-8's placement: leaves wider than 20 um split in two (78 buffers); tree SS gclk 351.1/80.3 ps; on its global routes SS 405.3/125.8 ps, 93 clock pins over 60 ps at TT, worst 174.5 ps"
cts-11,052b6d5,1,global route,,,,,,,,,,,,,,"route-9's tree: leaf split and every leaf buffer at the centre of its registers; tree SS gclk 341.3/70.5 ps, TT 266.1/57.8, FF 226.6/53.6; on its global routes SS 392.5/113.6 ps, 12 clock pins over 60 ps at TT, worst 78.3 ps (tail bank 1's SRAM clock pin); 3332 hold buffers"
route-8,b7a5b68,1,GDS,89215,,12713,58.1,6.4,28.0,0,,,,-0.25,0,0,"placement of the CI run of 72f7834, tree and routing at b7a5b68 (slew and capacitance margin 20% at global route, synchroniser hold margin in shift): global route 14.9 min no overflow 782.8 mm, 354 slew buffers, 539 hold buffers; detailed route 42.8 min 31.7 GB, 0 violations; sign-off: 23 groups pass, signal slew and routing pass, setup +28.0 ps, hold -0.25 ps at FF on 1 endpoint (both modes), clock slew 161.7 ps at TT on 139 pins, IR 2.23% VDD 1.65% VSS; routed SS gclk insertion 389.9 ps skew 125.8 ps, fclk 170.6/40.8 ps, gate spread 28.7 ps; scan shift 8 of 8 chains"
route-9,bfadf41,1,GDS,89334,,12742,58.2,6.4,22.1,0,,,,3.0,0,0,"make signoff on a clean clone, 8 threads, beside other runs: synthesis to GDS in 87 min (tree of cts-11, global route 13.6 min no overflow 780.0 mm, detailed route 48.6 min 32.3 GB, 0 violations), then the ECO (eco-3) and the whole sign-off of the ECO variant: SIGNOFF OPEN, 26 groups pass, setup +22.1 ps, hold +3.0 ps, clock slew 68.5 ps at TT on 2 pins (route-8: 139), IR 2.23% VDD 1.65% VSS; routed SS gclk insertion 391.8 ps skew 130.5 ps, gate spread 30.2 ps (28.9 before the ECO route), fclk 170.0/40.2 ps; scan shift 8 of 8 chains; make signoff fails on the clock measurement's misses"
eco-3,bfadf41,1,post-route repair,,,,,,28.6,0,,,,3.0,,0,"flow/eco.tcl on route-9's base: its extraction read setup +28.6 ps, hold +2.2 ps, no slew miss; with 3 ps hold and 5% slew margins it inserted 8 slew buffers in 9 nets and 1 hold buffer (65 nets changed); flow/eco_route.tcl routed all 90,830 signal nets again in 45.6 min, 32.0 GB, 0 violations"
synth-units,caf2a7b,1,synthesis,95193,15674,11832,,,,,,,,,,,"make unit-cells on the frozen RTL (4228c9e): the flow's synthesis with every module kept, for the cells of each unit; a flat generic synthesis of the same RTLIL has 14855 flops, as the flow's flat netlist (87544 cells in route-9); the size in the specification"
cts-12,6d3d59a,1,global route,,,,,,,,,,,,0,,"route-9's placement; gates sized by load, balance stage (placement trims out, branches trimmed again on a global route); balance: target 366.2 ps, latest pin 398.3 ps; flow's global route: SS gclk 403.0 / 116.8 ps, TT skew 98.4, FF 93.0, gate spread 14.8 ps, 10 clock pins over 60 ps at TT; hold buffers 3153 + 810"
cts-13,7ee2f51,1,clock balance,,,,,,,,,,,,,,"as cts-12 with 60 um branch stages and every tree buffer sized down: tree trim 352.2 / 357.0 ps, balance 405.7 / 412.1 ps; stopped before global route"
cts-14,eb97b14,1,clock balance,,,,,,,,,,,,,,"as cts-13 with clock wires estimated at 22.3 ohm and 0.25 fF a micron: tree trim 402.3 / 411.2 ps, balance 398.8 / 405.9 ps; stopped before global route"
cts-15,422af64,1,global route,,,,,,,,,,,,0,,"as cts-12 with the wire estimate of cts-14, leaves sized, level buffers centred, macro trims ahead of the end buffer: balance 356.1 / 361.5 ps; flow's global route SS gclk 379.8 / 108.7 ps, TT skew 98.5, FF 92.2, gate spread 6.3 ps, 0 clock pins over 60 ps at TT; hold buffers 3388 + 568"
cts-16,b79965d,1,global route,,,,,,,,,,,,0,,"as cts-15 without the gate row driver: balance 361.4 / 366.7 ps; flow's global route SS gclk 411.7 / 130.7 ps, gate spread 13.2 ps, 1 clock pin over 60 ps at TT (85.9); hold buffers 3878 + 478; reverted"
cts-17,85a2354,1,global route,,,,,,,,,,,,0,,"as cts-15 with gate sizes from one estimate per size and no RVT gate: balance 372.3 / 376.7 ps; flow's global route SS gclk 408.4 / 112.9 ps, TT skew 101.3, FF 94.8, gate spread 11.4 ps, 2 clock pins over 60 ps at TT (102.6, tail bank 0); hold buffers 3516 + 527; the configuration of the release run"
eco-4,075abb8,1,post-route repair and routing,89334,,12735,58.2,6.4,28.7,0,125.7,0,5319.9,36.2,,0,"copy of route-9 base: flow/eco_extract.tcl, flow/eco.tcl (65 nets changed as in eco-3) and flow/eco_route.tcl with 4 threads: 65 nets routed among the kept wires of 90765, 389 violations after the first pass, 0 after the 5th, 45.2 min, 30.7 GB; flow/report_timing.tcl at SS (hold column is SS, not sign-off), gate spread 28.9 ps, gclk 390.8/130.5 ps; sign-off not run"
route-10,85a2354,1,sign-off,89782,14855,12646,57.9,6.5,7.2,0,,,,-7.3,0,0,"make signoff on a clean clone, 12 threads, 161 min; SIGNOFF FAIL: hold -7.3 ps at FF and 14 to 33 signal slew misses after the ECO's whole re-route, shift output hold -5.4 ps on 118 AXI ports, clock slew 92.8 ps at TT on 2 pins of a leaf across tail bank 0's SRAM; gclk 400.9 / 117.7 ps at SS, gate spread 11.2 ps; runs/route-10.rst"
eco-5,dc3b748,1,post-route repair and routing,,,,,,,,,,,,,,"copy of route-10 base, 8 threads: 79 changed nets routed among the kept wires, 2 violations left after 38.6 min (a changed net shorted a kept one at tail bank 0's SRAM); runs/eco-route.rst"
eco-6,02a1f47,1,post-route repair and routing,,,,,,,,,,,,,,"copy of route-10 base with the shift budgets in the flow's constraints, 6 threads: 37 hold and 10 slew buffers, 186 nets; first pass left 5 violations after 60.8 min, second pass over 4 nets started and was killed for memory when route-11's detailed route began; sign-off not run"
route-11,3b68366,1,sign-off,90000,14855,12662,58.0,6.6,25.3,0,133.8,0,,5.0,0,0,"make signoff on a clean clone of 02a1f47 (flow to the base GDS), continued at c66cd4e (ECO and checks) and 3b68366 (signoff run), 8 threads; SIGNOFF PASS, 27 groups; gclk 402.1 / 114.2 ps at SS, skew 85.6 at TT and 74.7 at FF, gate spread 13.4 ps, 0 clock pins over 60 ps; ECO route incremental, 42 nets, 0 violations; runs/route-11.rst"
eco-7,099a444,1,post-route repair and routing,,,,,,7.4,0,,,,3.0,,0,"copy of route-11's base database and SPEF, 8 threads: branches trimmed again on the routed wires (target 351.0 ps, 41 stages out, 1 in), 9 slew and 3 hold buffers, 271 nets routed again, 0 violations after 35.5 min; setup and hold as the ECO read them; gclk 360.6 / 74.3 ps at SS, 62.2 ps skew at TT, 59.2 ps at FF, gate spread 13.4 ps; sign-off not run; runs/clock-1.1.rst"
cts-19,46fd28f,1,post-route repair,,,,,,13.6,0,,,,3.0,0,0,"route-11's placement, 8 threads: 70 um branch stages along the line or round macros, level split with whole roots, SLVT root muxes; balance target 349.0 ps (route-11 375.0); flow's global route gclk 384.4 / 107.5 ps at SS; detailed route 48.6 min, 0 violations; routed base 383.3 / 111.2 ps; routed trim target 377.6 ps, 385 hold buffers; ECO route stopped; tree changes on the main line behind CLOCK_TREE_FAR_BRANCHES=1 since commit ada6297, whose make cts from route-11's placement (4 threads) matched: setting on, cts-19's tree step and balance (1,707 and 1,686 clock_* and clkbuf_* cells, same names, masters and places; tree step database identical), setting off, route-11's (1,662 and 1,718 cells; tree step database identical); runs/clock-1.1.rst"
eco-8,34b41e9,1,post-route repair and routing,,,,,,5.4,0,,,,3.0,,0,"as eco-7 with every chain's first stage untouched and a new first stage timed with the wire's slew: target 366.8 ps, 15 stages in, 7 out, 13 hold buffers, 1 branch wire routed again, 0 violations after 33.5 min; gclk 376.4 / 68.3 ps at SS, 64.2 ps skew at TT, 62.6 ps at FF; sign-off timing groups: setup +3.3 ps, hold -1.6 ps at FF in shift on 1 scan input; runs/clock-1.1.rst"
eco-9,3c79456,1,post-route repair and routing,,,,,,7.4,0,,,,3.6,,0,"the main line's ECO on a copy of route-11's base database, 8 threads: routed trim as eco-7 with new first stages timed at the wire's slew; 9 slew and 6 hold buffers, 275 nets routed again (64 branch wires), 0 violations after 31.9 min; gclk 360.6 / 74.3 ps at SS, 62.1 ps skew at TT, 59.1 ps at FF; sign-off timing groups: setup +6.8 ps, hold -7.9 ps at FF on 48 writes into tail bank 3's SRAM; runs/clock-1.1.rst"
eco-10,8b4a302,1,post-route repair,,,,,,24.4,0,,,,5.6,,,"the default ECO (routed trim off) on a copy of route-11's base database, run through its repair only: 9 slew buffers in 8 nets, no hold repair, 42 nets to route again and 0 branch wires, setup +24.4 ps and hold +5.6 ps on the ECO's view, as route-11's own ECO; not routed"
eco-11,1934411,1,post-route repair and routing,,,,,,6.8,0,,,,-7.9,,88,"main's ECO at 1934411 on a copy of route-11's base database, 8 threads: routed trim with first stages sized (as eco-9), first route 394 nets, 0 violations after 34.0 min; repair round 1 first stopped on 48 nets without a global route (kept nets' guides cleared by the ECO route, fixed by FLW-0977); again: routed view setup +6.8 ps hold -7.9 ps at FF, 100 hold buffers on tail bank 3's SRAM write data, 254 nets, 88 violations after 42.8 min and a second pass of 21.1 min west of that SRAM; stopped; runs/clock-1.1.rst"
eco-12,67997a0,1,post-route repair and routing,,,,,,3.3,0,,,,-2.4,,0,"main's ECO at 67997a0 (routed trim keeping every first stage, repair rounds) on a copy of route-11's base database, 8 threads: trim as eco-8 (target 366.8 ps, 15 stages in, 7 out, 1 branch wire), 361 nets routed among 91,156 kept, 0 violations after 30.4 min; round 1 on its extraction: setup +3.3 ps, hold -2.4 ps at FF on scan_in[4] to u_burst_builder.open_addr[33] SI (eco-8's sign-off miss), 1 slew and 1 hold buffer, 16 nets; stopped before the round's route; runs/clock-1.1.rst"
route-12,67997a0,1,sign-off,90023,14855,12657,58.0,6.6,3.3,0,133.8,0,,3.1,0,0,"make signoff on a clean clone, 8 threads, about 3.5 h: base flow as route-11 (detailed route 35.1 min, 32.0 GB, 0 violations); ECO with the routed trim keeping first stages (target 366.8 ps, 15 stages in, 7 out), route 31.3 min, repair round 1 (hold -2.4 ps at FF on scan_in[4], 1 hold and 1 slew buffer, 16 nets, 24.2 min), round 2 clean; SIGNOFF FAIL, 26 of 28 groups: grid and ir on 30 supply pins of the 15 new trim stages (fixed at 23a8818; both pass on the database with the fix applied); gclk 376.4 / 68.6 ps at SS, skew 63.9 at TT and 62.4 at FF, gate spread 13.4 ps; scan 8 of 8 chains, four-state pass; runs/route-12.rst"
lines-1,2aac6c2,1,post-route repair and routing,,,,,,9.9,0,,,,-3.7,0,0,"trunk wires along their lines (CLOCK_LINES=1 by hand) on a copy of route-11's global route, 8 threads: 25 first stages sized to BUFx6f SLVT, 121 trunk nets with guides on M6 and M7; trunk-first route 0 violations in 7.3 min then DRT-0300 at write-back, not kept; detailed route 0 violations, 48.7 min, 32.1 GB; far branch wires on their lines (tail_1_head_7_end 154.7 to 86.7 um), root wire coupling 4.9 to 11.4 fF; ECO trim target 347.7 ps, 66 stages out, 3 in, 1 hold buffer, route 221 nets 0 violations 28.8 min; gclk 357.0 / 71.0 ps at SS, 59.9 at TT, 54.2 at FF; sign-off subset: output hold in shift -3.7 ps at FF on 8 AXI outputs, setup +9.9 ps; runs/clock-1.1.rst"
route-13,1acc7af,1,sign-off,90023,14855,12657,58.0,6.6,3.3,0,133.8,0,,3.1,0,0,"release 1.1: make signoff on a clean clone, 8 threads, 221 min (other runs shared the machine): base flow as route-11 (detailed route 39.2 min, 31.8 GB, 0 violations); ECO as route-12 (trim target 366.8 ps, route 34.9 min, repair round 1 with 1 hold and 1 slew buffer, route 25.1 min, round 2 clean); SIGNOFF PASS, 28 groups; IR drop 2.23% VDD, 1.65% VSS; power 79.9 mW; gclk 376.4 / 68.6 ps at SS, skew 63.9 at TT and 62.4 at FF, gate spread 13.4 ps; scan 8 of 8 chains, four-state pass, views-check 13 of 13, Liberty 46 of 46 at SS and FF; a first run at 456d02d was ended by the kernel's out-of-memory killer in its detailed route; runs/route-13.rst"
lines-2,1acc7af,1,detailed route (stopped),,,,,,,,,,,,0,6740,"trunk wires along their lines with the trunk's double width and spacing rule on the 117 single-load trunk nets (CLOCK_LINES=1 by hand) on a copy of route-11's global route, 8 threads: detailed route 38,063 violations after pass 1 and 8,346 after pass 2 (lines-1: 26,431 and 3,085), 3,155 of them Rect Only on M5 where the 48 nm wires meet the pin stacks, 35.1 GB; stopped in pass 3 at 6,740; no ECO or measurement; runs/clock-1.1.rst"
lines-3,ea18b12,1,post-route repair and routing,,,,,6.7,28.8,0,,,,5.2,0,0,"release 1.2's plan (CLOCK_LINES=1 by hand) on a copy of route-13's global route, 8 threads: root mux AO22x2 SLVT, root buffer BUFx12f, ICGx5 for cg_tail[2] and cg_tail[3], 25 first stages BUFx6f SLVT, guides along the line for 121 trunk nets, a free track beside 16 pre-gate and far branch wires; detailed route 0 violations, 42.1 min, 32.3 GB; ECO trim target 314.6 ps, 107 stages out, 4 in, no hold buffer; incremental ECO route stopped with DRT-1231, fallback route of every signal net but the trunk's 0 violations in 50.3 min; round 1 shift hold +5.2 ps at FF, 1 slew buffer, route 23.2 min; round 2 clean; gclk 328.1 / 72.5 ps at SS, 263.4 / 64.3 at TT, 229.1 / 59.8 at FF, gate spread 14.1 ps, root wire coupling 4.6 fF; sign-off subset (slack, clocks, electrical, corners, parasitics) passes; runs/clock-1.2.rst"
lines-3b,d839dfe,1,post-route routing,,,,,,,,,,,,0,0,"the ECO route with the DRT-1231 handler, by hand on a copy of lines-3's repaired database (7_1_eco_repair.odb), 8 threads: DRT-1231 on u_burst_builder.u_seal_queue.bank0[9][70]/SE, its net released and routed again; 773 violations after the first pass (22 min), one violation from pass 3 to 14, then 0; 34.2 min, 32.1 GB (lines-3's fallback: 50.3 min); gclk 324.2 / 69.5 ps at SS, 258.8 / 60.6 at TT, 224.6 / 56.3 at FF before any repair round; a first test stopped at pass 5 on an unsubstituted DRC report path; runs/clock-1.2.rst"
route-14,abe2364,1,sign-off,89896,14855,12649,58.0,6.7,9.3,0,131.2,0,,6.1,0,0,"release 1.2: make signoff on a clean clone, 8 threads, 186 min, nothing else routing: release 1.1's flow with the clock lines on (root mux AO22x2 SLVT, root buffer BUFx12f, ICGx5 for cg_tail[2] and cg_tail[3], guides along the line for 121 trunk nets, a free track beside 16 wires); detailed route 0 violations, 45.1 min, 32.3 GB; ECO trim target 314.6 ps, 107 stages out, 4 in; ECO route stopped with DRT-1231 on the seal queue pin of lines-3, the handler routed that net again, 0 violations after 35.1 min (32.1 GB); round 1 shift hold +6.1 ps at FF, nothing to change; SIGNOFF PASS, 28 groups; power 79.9 mW; gclk 324.2 / 69.5 ps at SS, 258.8 / 60.6 at TT, 224.6 / 56.3 at FF, gate spread 14.6 ps; fclk 163.2 / 32.9 ps; scan 8 of 8 chains, four-state pass, views-check 13 of 13, Liberty 46 of 46 at SS, FF and TT (shift pair 46 of 46 by hand at 2a7f0b2); runs/route-14.rst"
route-15,c8317bd,1,sign-off,90343,,12707,58.1,5.9,17.7,0,113.1,0,,4.0,0,0,"make signoff on a clean clone, 8 threads, 198 min: the parser mend and the cut resistances in the clock measurement and the views (no change to any extraction); detailed route 0 violations, 48.8 min, 32.4 GB; ECO trim target 317.5 ps with the latest pin's floor at 349.9 ps, 7 stages in, 70 out; ECO route 0 violations after 30.0 min; round 1 nothing to change; SIGNOFF PASS, 28 groups, IR 2.24% / 1.65%, power 79.9 mW; gclk 355.4 / 100.9 ps at SS, 285.7 / 88.8 at TT, 248.5 / 82.4 at FF (insertion and skew missed), four branches spread by 52 to 68 ps behind slow local-tree nets; scan 8 of 8, four-state pass, views-check 13 of 13, Liberty 46 of 46 in both modes at SS, FF and TT; runs/route-15.rst"
route-16,02eb15f,1,sign-off,90354,,12710,58.1,5.9,24.0,0,113.1,0,,4.5,0,0,"release 1.3: make signoff at 02eb15f on route-15's clone and build (base up to date), 8 threads: the ECO splits 8 local-tree nets (over 20 ps of wire at SS), route of 107 nets 0 violations in 25.7 min; trim target 317.5 ps, latest pin's floor 323.0 ps, 7 stages in, 67 out; ECO route 0 violations after 30.6 min; round 1 nothing to change; SIGNOFF PASS, 28 groups, IR 2.23% / 1.65%, power 79.9 mW; gclk 336.1 / 78.6 ps at SS, 264.8 / 61.7 at TT, 226.5 / 58.2 at FF, gate spread 14.2 ps; fclk 156.8 / 30.1 ps; runs/route-16.rst"
route-17,2851eb8,1,sign-off,90354,,12710,58.1,5.9,24.0,0,113.1,0,,4.5,0,0,"make signoff on a clean clone, 8 threads, empty HOME, 234 min: release 1.3's flow from synthesis in one run; detailed route 0 violations, 52.8 min, 32.3 GB; 8 local-tree nets split, split route 0 violations; trim target 317.5 ps, latest pin's floor 323.0 ps, 7 stages in, 67 out; ECO route 0 violations after 30.5 min; round 1 nothing to change; SIGNOFF PASS, 28 groups, IR 2.23% / 1.65%, power 79.9 mW; gclk 336.1 / 78.6 ps at SS, 264.8 / 61.7 at TT, 226.5 / 58.2 at FF; runs/signoff.csv and the GDS layout equal to route-16's; runs/route-17.rst"
