Clock 1.2: the gclk insertion delay on route-13's global route
===============================================================

The plan is in doc/clocking.rst (Release 1.2: the plan): the root mux in SLVT, the root buffer at BUFx12f, ICGx5
for the gates of the far branches, a free track beside the wires before the gates and beside those of the six far
branches, and hold in shift mode repaired in the ECO's rounds on the shift constraints. Each change was first read
as a cell swap on lines-1's ECO result (runs/clock-1.1.rst).

Attempt 1 (lines-3)
-------------------

Lines-3 is commit ea18b12 run by hand as lines-1 was, on a copy of route-13's work folder up to its global route
(``5_1_grt.odb`` of release 1.1), 8 threads: ``flow/clock_lines.tcl``, the flow's detailed route, fill and final
report, then the ECO as ``make eco`` runs it, with each repair round's shift session first. No other router ran
beside it.

.. code-block:: text

   [INFO FLW-0982] clock lines: root mux u_gclk_mux.u_mux is AO22x2_ASAP7_75t_SL, root buffer clock_gclk_root is BUFx12f_ASAP7_75t_SL
   [INFO FLW-0984] clock lines: gates sized to ICGx5_ASAP7_75t_SL: cg_tail[3].u_gate.u_icg cg_tail[2].u_gate.u_icg
   total displacement 13.0 u, max displacement 2.3 u
   [INFO FLW-0980] clock lines: 25 first stages sized to BUFx6f_ASAP7_75t_SL: ...
   [INFO FLW-0981] clock lines: guides along the line for 121 trunk nets
   [INFO FLW-0983] clock lines: wire spacing on 16 nets, far branches clock_cg_tail_1_head_5_end
                   clock_cg_tail_1_head_7_end clock_cg_tail_2_head_4_end clock_cg_tail_2_head_6_end
                   clock_cg_tail_3_head_3_end clock_cg_tail_3_head_5_end
   detailed route, pass 1: 26,758 violations, pass 2: 3,004       (lines-1: 26,431 and 3,085)
   detailed route: 0 violations, 42.1 min, 32.3 GB

The spacing rule routed as the plain wires do. In the ECO the routed trim found the floors 30 to 45 ps lower than
on lines-1 and took 107 trim stages out:

.. code-block:: text

   [INFO FLW-0940] routed: setup 8.4 ps (TNS 0.0 ps), hold -20.1 ps, 6 slew misses
   [INFO FLW-0961] gclk routed trim: branch middles 284.4 to 380.9 ps before, 297.8 to 319.3 ps after,
                   target 314.6 ps, latest pin 320.0 ps, stage 20.3 ps
   [INFO FLW-0962] routed trim: 4 stages added, 107 removed
   [INFO FLW-0940] after the routed trim: setup 8.8 ps (TNS 0.0 ps), hold 6.8 ps, 6 slew misses
   [INFO RSZ-0038] Inserted 8 buffers in 8 nets.
   [INFO FLW-0964] ECO: 1 branch wires to route again: clock_cg_tail_3_head_3_end_out
   [ERROR DRT-1231] Pin u_burst_builder.u_seal_queue.bank0\[9\]\[70\]$_DFFE_PP_/SE does not have access point
   [INFO FLW-0950] ECO route: 213 nets changed, every signal net routed again but 120 trunk nets
   [INFO FLW-0956] ECO route: 0 violations after 50.3 min                                     (32.7 GB)
   [INFO FLW-0991] shift at FF, round 1, routed: hold 5.2 ps (TNS 0.0 ps), 0 endpoints under 0
   [INFO FLW-0940] round 1, routed: setup 28.9 ps (TNS 0.0 ps), hold 5.2 ps, 0 slew misses
   [INFO RSZ-0038] Inserted 1 buffers in 2 nets.
   [INFO FLW-0956] ECO route: 0 violations after 23.2 min                                     (31.5 GB)
   [INFO FLW-0991] shift at FF, round 2, routed: hold 5.2 ps (TNS 0.0 ps), 0 endpoints under 0
   [INFO FLW-0940] round 2, routed: setup 28.8 ps (TNS 0.0 ps), hold 5.2 ps, 0 slew misses

The floor branch is now ``tail_2_head_6_end`` (314.6 ps), then ``tail_1_head_7_end`` (304.9 ps),
``tail_1_head_8_end`` (304.4 ps) and ``tail_3_head_5_end`` (301.9 ps), against 347.7, 344.8 and 336.9 ps for
the first three on lines-1. The ECO's incremental route stopped two minutes in with ``DRT-1231`` on the scan
enable pin of a seal queue register that the ECO had not touched, and no cell within 2 um of it had moved or
changed. Make's fallback then routed every signal net again and kept the trunk's 120 remaining wires (review F6),
its first use: 0 violations in 50.3 minutes. The measured latest pin came 8.1 ps above the trim's view (lines-1:
1.5 ps), on ``tail_2_head_4_end``, whose middle the trim had left at 312.0 ps and which reads 317.4 ps with a
21.5 ps spread after the route. The shift sessions found hold at FF in shift mode at +5.2 ps on both routed
results and changed nothing; the functional rounds added one slew buffer.

.. code-block:: text

   measure_clocks.tcl, ECO result (eco/6_final.odb)
   corner clock  parasitics   sinks   insertion_ps    skew_ps   spread_ps gated_pct
   SS     gclk   extracted    14288          328.1       72.5        14.1      97.5
   SS     fclk   extracted      579          163.7       33.6           -         -
   TT     gclk   extracted    14288          263.4       64.3         9.7      97.5
   FF     gclk   extracted    14288          229.1       59.8         7.4      97.5
   ENDS SS gclk latest g_bank[2].u_tail.open_tail[105]$_DFFE_PP_/CLK 328.1, earliest
        g_bank[0].u_tail.open_tail[90]$_DFFE_PP_/CLK 241.2 early (284.2 late), common path 14.5
   SLEW SS gclk worst 36.3 ps at g_bank[3].u_tail.source_tail[0]$_DFFE_PP_/CLK, 0 of 14288 clock pins over 60 ps
   measure_clocks: limits 350 ps insertion, 80 ps skew, 30 ps gate spread, 85% gated; all met

   signoff run --only corners,parasitics,slack,clocks,electrical (own --out)
   PASS  parasitics 3 of 3, electrical 13 of 13, slack 39 of 39, corners 11 of 11, clocks 13 of 13
   figures: period_ns=1.111 setup_slack_ns=0.028847 hold_slack_ns=0.005187

The insertion delay at SS is 328.1 ps against the limit of 350 ps, the first routed result under it, with skew at
72.5, 64.3 and 59.8 ps at SS, TT and FF. Every group of the sign-off subset passes, output hold in shift at FF
among them. ``scripts/clock_paths.tcl`` on the ECO's result at SS, for the latest pin:

.. code-block:: text

   u_gclk_mux.u_mux                         AO22x2_SL   cell 24.5 wire  0.1    1um slew 22.3    25.3
   clock_gclk_root                          BUFx12f_SL  cell 19.9 wire 13.1  101um slew 44.6    58.3
   clock_gclk_driver                        BUFx16f_SL  cell 30.5 wire  3.1    3um slew 29.0    91.9
   cg_tail[2].u_gate.u_icg                  ICGx5_SL    cell 31.7 wire  4.5    6um slew 35.1   128.1
   clock_cg_tail_2_head_4                   BUFx10_SL   cell 27.6 wire 18.1   95um slew 60.3   173.8
   clock_cg_tail_2_head_4_end               BUFx16f_SL  cell 26.8 wire 10.9   99um slew 37.8   211.4
   clock_cg_tail_2_head_4_end_gtrim_2       BUFx6f_SL   cell 18.9 wire  0.1    1um slew 10.0   230.4
   clock_cg_tail_2_head_4_end_rtrim_0       BUFx6f_SL   cell 15.0 wire  0.3    1um slew  9.2   245.7
   clkbuf_0_clock_cg_tail_2_head_4_end_out  BUFx16f_SL  cell 23.6 wire 25.4   69um slew 83.7   294.7
   clkbuf_3_7_0_clock_cg_tail_2_head_4_end_out BUFx8_SL cell 33.3 wire  0.0    1um slew 17.6   328.1

Against the plan: the stages before the gate row output take 91.9 ps (lines-1: 111.5 ps, route-13: 103.2 ps), and
the far branch wires carry 4 to 8 fF of coupling where lines-1's had 13 to 17 fF. The remaining cost is the
local tree of ``tail_2_head_4_end``, whose root drives a 69 um wire in 25.4 ps with 84 ps of slew at its end,
and the 8 ps that the fallback route added after the trim.

The ECO route past DRT-1231
---------------------------

A handler in the ECO route session was then tried on lines-3's repaired database (``7_1_eco_repair.odb``, copied
to a scratch folder), 8 threads, with nothing else running: on ``DRT-1231`` it reads the pin from the router's
messages (OpenROAD's ``tee -file``), destroys the wires of that pin's net, gives the net back its global route
from the repaired database and starts the route again, three times at most.

.. code-block:: text

   [ERROR DRT-1231] Pin u_burst_builder.u_seal_queue.bank0\[9\]\[70\]$_DFFE_PP_/SE does not have access point
   [WARNING FLW-0976] ECO route: DRT-1231 on 1 pins, their nets routed again: net11091
   [INFO DRT-0199]   Number of violations = 773.        (first pass, 22 min)
   [INFO DRT-0199]   Number of violations = 1.          (passes 3 to 14)
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0956] ECO route: 0 violations after 34.2 min                          (32.1 GB)

   measure_clocks.tcl on that route (before any repair round)
   SS     gclk   extracted    14288          324.2       69.5        14.6      97.5
   TT     gclk   extracted    14288          258.8       60.6        10.1      97.5
   FF     gclk   extracted    14288          224.6       56.3         7.8      97.5
   measure_clocks: limits 350 ps insertion, 80 ps skew, 30 ps gate spread, 85% gated; all met

Releasing the one net restored the pin's access, and the incremental route kept every other wire, so the clock
came 3.9 ps closer to the trim's view than after the fallback and the route took 16 minutes less. A first test
had stopped at the fifth pass, because the DRC report path was not substituted in the command given to ``tee``;
the figures above are from the second. The handler is in ``flow/eco_route.tcl`` since commit d839dfe; the
repair rounds did not run on this route, and make still falls back to routing every signal net again when the
handler's three tries fail.

Before and after
----------------

.. list-table:: gclk from ``scripts/measure_clocks.tcl`` on the ECO's routed and extracted result (ps), and the
   cost of each run
   :header-rows: 1

   * - figure
     - route-13 (release 1.1)
     - lines-1
     - lines-3
   * - insertion / skew at SS
     - 376.4 / 68.6
     - 357.0 / 71.0
     - 328.1 / 72.5
   * - insertion / skew at TT
     - 300.2 / 63.9
     - 282.4 / 59.9
     - 263.4 / 64.3
   * - insertion / skew at FF
     - 259.0 / 62.4
     - 242.7 / 54.2
     - 229.1 / 59.8
   * - gate outputs at SS, earliest to latest (spread)
     - 128.2 to 141.6 (13.4)
     - 136.8 to 151.1 (14.3)
     - 116.9 to 131.0 (14.1)
   * - root wire: coupling, delay, slew at the gate row driver
     - 4.9 fF, 12.9 ps, 42.9 ps
     - 11.4 fF, 19.1 ps, 61.6 ps
     - 4.6 fF, 13.1 ps, 44.6 ps
   * - worst clock pin slew at SS
     - 35.6
     - 36.6
     - 36.3
   * - hold buffers: tree, global route, ECO
     - 3,523, 695, 14
     - 3,523, 695, 1 (and 3 in a round that was not routed)
     - 3,523, 695, 0
   * - cells without fill, taps and decaps; SLVT share
     - 90,177; 6.6%
     - 90,092; 6.7%
     - 90,051; 6.7%
   * - trunk wire (um) and its part on M2 to M4
     - 7,804 (9.9%)
     - 7,268 (1.4%)
     - 7,335 (2.9%)
   * - trunk wire by layer M4 / M5 / M6 / M7 (um)
     - 615 / 2,217 / 4,216 / 602
     - 65 / 80 / 4,830 / 2,258
     - 170 / 124 / 4,732 / 2,268
   * - detailed route: time, memory, result
     - 39.2 min, 31.8 GB, 0 violations
     - 48.7 min, 32.1 GB, 0 violations
     - 42.1 min, 32.3 GB, 0 violations
   * - ECO route: time, memory
     - 34.9 min, then 25.1 min for round 1
     - 28.8 min, 31.2 GB
     - incremental stopped (DRT-1231); every signal net 50.3 min, 32.7 GB; round 1 23.2 min, 31.5 GB
   * - sign-off subset (slack, clocks, electrical, corners, parasitics)
     - pass (full sign-off)
     - slack 38 of 39 (output hold in shift at FF -3.7 ps)
     - pass; setup +28.8 ps, hold +5.2 ps

The cell counts, the SLVT share and the trunk wire by layer were read from the ECO databases by a short OpenROAD
Python script, and the coupling from the ECO's SPEF, neither of them kept; the count differs from the timing
report's (90,023 for route-13), which counts only cells of type CORE. Hold buffers come from the flow's logs
(``RSZ-0032``); lines-3's ECO and rounds put in 9 slew buffers and no hold buffer.

The whole of sign-off then ran on lines-3's ECO result too, after its GDS merge (``signoff run`` at commit
209f27a, own ``--out``, without ``--record``):

.. code-block:: text

   PASS  grid 7 of 7, ir 2 of 2 (2.23% VDD, 1.65% VSS), power 4 of 4 (79.84 mW), routing 6 of 6, drc 3 of 3,
         lvs 7 of 7, slack 39 of 39, clocks 13 of 13, electrical 13 of 13, and the other groups
   FAIL  record       15 of 16 items passed
         fail setup_slack_ns: 0.028847, recorded as 0.003253 (within 0.0222)
   SIGNOFF FAIL bergamot_psw (not signed off): 28 passed; failed: record

Every group but ``record`` passed. ``record`` compares the run's figures with runs/signoff.csv, which holds
route-13's, and lines-3's setup slack is 25.6 ps better than route-13's, beyond the group's tolerance; a release
run with ``--record`` writes its own figures there. Not run on lines-3: the scan shift and four-state simulations
and the views. It is not a release: release 1.2 is one ``make signoff`` on a clean clone with these settings as
the default, run route-14 (runs/route-14.rst), which measured 324.2 ps at SS with SIGNOFF PASS.
