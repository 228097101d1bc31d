# Bergamot-PSW

Bergamot-PSW is the compressed parameter stream writer of one geometry front end of a tile-based GPU. It takes
two 96-bit records per cycle from the binner on `gclk` (900 MHz), delta-codes each record against the previous
record of its bin, packs the codes into per-bin 16-byte chunks in four context and four tail SRAM banks, and
writes them to memory over a 128-bit AXI4 write port on `fclk` (700 MHz) behind a two-clock FIFO. It is one flat
block in ASAP7 (an L-shaped outline with a notch for the binner's vertex cache), taken from SystemVerilog to GDS
with OpenROAD-flow-scripts and the project's own floorplan, power grid, clock trunk, scan and repair scripts.

![Routed layout of run route-13](doc/images/routed.png)

Run route-13, release 1.1 (commit 1acc7af), drawn by `make image`: cells grey, the ten macros outlined, supply layers hidden, the
gclk trunk in colour from the root mux on the west edge through the gate column to the heads and branches.

## Targets

Release 1.1 is run route-13, `make signoff` on a clean clone of commit 1acc7af (runs/route-13.rst): the routed
trim, its repair rounds and the min Liberty libraries. Release 1.0 is run route-11, `make signoff` on a clean clone
of commit 3b68366 (runs/route-11.rst). A row names the run of each figure. runs/signoff.csv holds route-13's
sign-off figures.

| target | limit | measured | run |
|---|---|---|---|
| sign-off (`signoff run`, both modes, SS, TT and FF, extracted, 5% OCV) | SIGNOFF PASS | SIGNOFF PASS, 28 groups | route-13 |
| setup slack, worst (SS) | no negative slack | +3.3 ps | route-13 |
| hold slack, worst (FF) | no negative slack | +3.1 ps | route-13 |
| port budgets: binner 450 / 500 ps, flush and status 390 ps, AXI 640 / 570 ps | met with 0 ps hold budgets | met (inside the slack above) | route-13 |
| signal slew, capacitance, fanout | sign-off limits | met (`electrical` 13 of 13); worst slew 263 ps against 320 ps on route-11 | route-13, route-11 |
| clock slew at TT | 60 ps | 27.3 ps, 0 pins over | route-13 |
| detailed routing violations, DRC, LVS | none | 0, pass, pass | route-13 |
| gclk insertion delay at SS | 350 ps | **376.4 ps** (pending; 402.1 ps on route-11; 328.1 ps with the flow's present default in the attempt lines-3, not yet released) | route-13, lines-3 |
| gclk skew at SS / TT / FF | 80 ps | 68.6 / 63.9 / 62.4 ps (route-11: 114.2 / 85.6 / 74.7 ps) | route-13 |
| fclk insertion delay / skew at SS | 350 ps / 80 ps | 163.9 ps / 29.9 ps | route-13 |
| regional gate output spread at SS | 30 ps | 13.4 ps | route-13 |
| gclk flops behind regional gates | at least 85% | 97.5% | route-13 |
| SLVT share of cells | at most 35% | 6.6% of 90,023 | route-13 |
| starting utilisation of the L | 54% | 53.9% synthesised, 58.0% routed | place-7, route-13 |
| outline (`die_area_um2`) | at most 52,447.5 um2 | 52,447.4 um2 | route-13 |
| static IR drop per rail | 3% | 2.23% VDD, 1.65% VSS | route-13 |
| `records_per_lane_cycle` on the workload | at least 1.0 | 1.0003 | route-13 |
| power on the workload at TT | (reported) | 79.9 mW | route-13 |
| cells (buffers and ties aside) | 1.5 x 100,000 at most | 79,586 (planned 50,000, see below) | route-11 |
| scan shift through every chain | all chains | 8 of 8, 14,851 flops | route-13, `make scan` |
| four-state reset simulation | no unknown control output | pass | route-13, `make fourstate` |
| hand-off views read back (LEF, GDS) | all items | 13 of 13 | route-13, `make views-check` |
| Liberty views against flat timing at SS and FF (max library for setup, min library for hold) | within 5 ps | 46 of 46 at SS, 46 of 46 at FF; outputs within 2.8 ps (setup) and 2.6 ps (hold) of flat timing | route-13, `make views-check` |
| coverage, mutants | sign-off bars | 98.6% lines, 97.6% branches; 93.3% and 90.0% of mutants (both groups pass on route-13) | route-11 |

The clock figures come from `scripts/measure_clocks.tcl` (late arrival with the 5% derates, common-path
pessimism removed) on the routed and extracted database. The plan estimated about 50,000 instances; the frozen
RTL synthesises to 87,534 cells, 79,586 without buffers and ties, mostly registers (the eviction buffers, the
26-entry seal queue, the header FIFO and the pipeline registers), as the specification's size section counts.

## State

The block is **not signed off**. Release 1.1 (route-13) has SIGNOFF PASS with 28 groups, meets the gclk skew at
SS, TT and FF and passes the scan shift, four-state and view checks, but the gclk insertion delay at SS misses
(376.4 against 350 ps), which stands in `signoff/pending`. The main line's default flow now carries release 1.2's
clock changes; run by hand from route-13's global route (lines-3, runs/clock-1.2.rst) it read 328.1 ps of
insertion delay and 72.5, 64.3 and 59.8 ps of skew at SS, TT and FF, and a whole `signoff run` on that result
passed every group but `record`, which compares its figures with release 1.1's (setup slack 28.8 against
3.3 ps). Release 1.2, one `make signoff` on a clean clone of the main line, has not run yet. The RTL is frozen at commit 4228c9e; the outline (die
289.062 x 181.440 um, north-east notch 114.750 x 80.730 um) is fixed with it.

Since release 1.0 the main line has changed in these ways:
- The post-route ECO trims every clock branch again on the extracted routed wires, keeping each chain's first
  stage (doc/clocking.rst, Trim on the routed wires), and after its route it extracts the result, repairs it again
  and routes the changed nets, until a round changes nothing (`flow/eco_round.tcl`). On route-13, as on route-12,
  the first round found the one hold miss that the trim leaves (-2.4 ps at FF on `scan_in[4]`, whose shift budget
  takes its reference register on the trimmed clock), mended it with one buffer, and the second round found
  nothing. The trim's new stages get their supply nets in the ECO. `ECO_ROUTED_TRIM=0` leaves the trim out.
  `ECO_TRIM_FIRST_STAGES=1` sizes first stages too (360.6 ps and 74.3 ps on route-11's database, eco-9), but that
  sends 64 branch wires back to the router, and the repair round after it put 100 hold buffers beside tail bank
  3's SRAM whose route did not converge (eco-11).
- Each Liberty view has a min library beside it with the early clock-to-output delays (`flow/views_min.py`), and
  `make views-check` compares both with flat timing at SS, FF and TT (the TT pair since ea18b12; route-13's views
  passed 46 of 46 at TT, outputs within 2.4 ps).
- With `CLOCK_LINES=1`, `flow/clock_lines.tcl` writes the trunk nets' guides along their lines on M6 and M7 after
  the global route and sizes the first stage behind each long branch wire there, as lines-1 ran it
  (doc/clocking.rst, Trunk wires along their lines: the attempts). Since c1d466a it also makes the root mux SLVT,
  the root buffer a BUFx12f and the gates of the far branches ICGx5, and gives the wires before the gates and
  those of the six far branches a free track on each side at the minimum width (doc/clocking.rst, Release 1.2:
  the plan). On by default since lines-3 read 328.1 ps with it; `CLOCK_LINES=0` builds release 1.1's flow.
- Each repair round of the ECO first repairs hold in shift mode at FF, in a session with the FF corner alone and
  the shift constraints (`flow/eco_shift.tcl`), where the functional round's view had read an AXI output 6 ps
  better than sign-off. The flow's own sessions read the shift constraints with `scan_en` free
  (`flow/shift_constraints.tcl`), because OpenSTA passes no clock through the kit's ICG with SE held at 1; the
  timing report in `shift` now reads route-13's hold at SS as sign-off does (+9.3 ps, where it read -38.6 ps).
- Run cts-19's tree changes (70 um branch stages, stage places clear of macros, SLVT root muxes, level split)
  stand in the flow behind `CLOCK_TREE_FAR_BRANCHES=1`, off by default.
- The ECO's fallback route (`ECO_ROUTE_ALL=1`) keeps the trunk's wires (review F6). Its first use was on lines-3,
  where the incremental route stopped with `DRT-1231` on a pin that the ECO had not touched: every signal net but
  the trunk's 120 routed with 0 violations in 50.3 minutes, and the latest pin came 8.1 ps above the trim's view.
  Since d839dfe the ECO route releases the net of such a pin and routes again first; on lines-3's repaired
  database that routed clean in 34.2 minutes and read 324.2 ps of gclk insertion delay at SS before the repair
  rounds (runs/clock-1.2.rst).

Closed:
- specification, interface, integration notes, trunk plan, floorplan, clocking and pipeline notes, and the
  review table (`doc/`);
- RTL of every unit at full size, the Python reference model, the twelve-run self-checking testbench, the
  write-side unit bench and the assertion bench (each assertion group seen to fire on a bad input), all in
  `make test`; mutants (survivors argued equivalent in tb/README, one listed miss) and coverage;
- every sign-off group on route-13: setup and hold in both modes at SS, TT and FF, port budgets and port skew,
  signal and clock slew, DRC, LVS, routing, grid and IR drop, power, equivalence, crossings and the bench;
- the regional gate output spread (gates sized for their loads, 13.4 ps) and the clock slew (leaves split where
  they straddle a macro, 0 pins over 60 ps);
- the gclk skew at SS, TT and FF on the release run (route-13: 68.6, 63.9 and 62.4 ps), with every timing group
  of sign-off passing after the ECO's repair rounds;
- Liberty views that are safe for hold: a min library beside each max library, checked against flat timing at SS
  and FF (`make views-check`), and seen to fail on a broken min library (`make views-case`);
- the post-route ECO routes only its changed nets among the kept wires (route-13: 361 nets, 0 violations,
  34.9 minutes), with a second pass over the nets of any violation left and the whole re-route as make's
  fallback (runs/eco-route.rst);
- the two hold analyses of one database agree since the timing report reads its SPEF before the constraints
  (runs/hold-compare.rst);
- the hand-off views (`make views`): GDS, LEF, scan-inserted netlist with the chain list, SPEF, and Liberty and
  constraints of both modes at SS, TT and FF, each from a single-corner session; the LEF and GDS read back clean
  and both view checks fail on their own broken inputs (`make views-case`);
- the layout picture and the trunk plan's table, both generated by `make signoff` (route-13).

Open (each stands in `signoff/pending` where it is a limit):
- gclk insertion delay at SS: 376.4 ps against 350 ps in release 1.1 (route-13; 402.1 ps on route-11). Five
  attempts missed (runs/clock-1.1.rst: eco-7, cts-19, eco-8, lines-1 at 357.0 ps, lines-2 which did not route);
  the sixth, lines-3 (runs/clock-1.2.rst), read 328.1 ps on route-13's global route with the root mux and buffer
  and the far branches' gates sized and their wires spaced, and is now the default flow. Release 1.2, one
  `make signoff` on a clean clone with it, has not run, so the row stays;
- the ECO route's handler for `DRT-1231` (d839dfe) has run once, by hand on lines-3's repaired database, where
  it routed clean in 34.2 minutes and read 324.2 ps; the repair rounds have not run after it;
- the min Liberty libraries (`flow/views_min.py`) move each late clock-to-output table to the early arrival at
  the port's own load and keep the late path's load slope and transitions; the shift views are written and
  checked with `scan_en` free (since 2a7f0b2 `make views-check` times them too: route-13's passed 46 of 46 at SS,
  FF and TT, run by hand), so they also carry the functional D pins' `scan_clk` arcs and are stricter than shift
  mode itself;
- the ECO route's second pass has run once, in eco-11, where it did not clear the 88 violations west of tail bank
  3's SRAM; a repair round whose route fails keeps the route before it;
- with `scan_en` constant, plain OpenSTA stops every clock behind the regional gates (the kit's ICG gives
  `GCLK` the function `(!VDD) + (VSS)`); the shift views are written with `scan_en` free;
- the four-state simulation runs on a rewritten copy of the RTL, because Icarus 13 cannot read some of it;
- mutant 23 survives as a listed miss (tb/README);
- the packer's two slot paths (`rtl/psw_packer.sv`) repeat each other (the RTL is frozen).

## Release 1.0

Release 1.0 is commit 3b68366. Its
figures are run route-11 (runs/route-11.rst): `make signoff` on a clean clone of commit 02a1f47 built the flow to
the base variant's GDS; the ECO session then stopped on an OpenSTA crash, and `make signoff` on the same clone at
commit c66cd4e, whose flow inputs up to routing are those of 02a1f47, found those stages up to date and ran the
ECO and every check; the clock step was run again at 6fc2220 (a quoting fault in make) and `signoff run` at
3b68366 (a stale pending row removed). Later commits change only documents.

Release 1.0 is not signed off either. `signoff run` gives SIGNOFF PASS, and the pending rows of that release are
the project's own checks: `gclk_insertion` and `gclk_skew` (402.1 and 114.2 ps at SS) and `views_liberty_hold` (a
limit of the timing model writer). Commit 3b68366 still builds it.

## Release 1.1

Release 1.1 is commit 1acc7af, and its figures are run route-13: one uninterrupted `make signoff`
on a clean clone of that commit with 8 threads and an empty HOME (runs/route-13.rst, 221 minutes). `signoff run`
gave SIGNOFF PASS with 28 groups; the clock measurement, the scan shift through all eight chains, the four-state
simulation and the view checks passed, and the floorplan check passed 16 of 16 in `make test` on a clean clone of
428cbe6, whose flow up to placement is that of 1acc7af. It carries the routed trim
with its repair rounds (gclk skew 68.6, 63.9 and 62.4 ps at SS, TT and FF, against 114.2, 85.6 and 74.7 ps in
release 1.0) and the min Liberty libraries that make the views safe for hold.

The block is **not signed off**: the gclk insertion delay at SS is 376.4 ps against 350 ps, and that row stands
in `signoff/pending`, with the best routed figure, 357.0 ps, from the first of two attempts at the trunk wires
along their lines (lines-1); the second (lines-2) did not route, so the release keeps `CLOCK_LINES` off. A first
release run at 456d02d was lost to the kernel's out-of-memory killer in its detailed route and was started again
at 1acc7af, which changes nothing that the default flow runs before the ECO. The views of the release are built by `make views` from the ECO variant's
database (doc/integration.rst, Hand-off views); the trunk plan is doc/trunk_plan.rst.

## Tools

The project needs the machine's `signoff` command (the sign-off of record: only `SIGNOFF PASS` is signed off),
OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, Yosys with `read_slang`, Verilator 5, Icarus
Verilog, Python 3.11 with pytest, and KLayout's Python module (`$PYTHON_EXE`).

## Test and rebuild

```
make test
```

runs, three jobs at a time: the flow through placement with its checks (`make ci-place`), `signoff run --early`
on the placed database, a lint of the RTL, the reference model's tests, `signoff run --only lock,design,bench`
(which also compares the sign-off limits with their locked copy), the write-side unit bench, the assertion bench
(Verilator with `--assert`), the four-state simulation, mutants and coverage. CI runs `.ci/run`, which installs
pytest and calls `make test`; on a clean clone with an empty HOME it passed in 14 minutes at commit 4a36d88.

```
make signoff
make views
```

`make signoff` rebuilds everything from a clean checkout: the flow from synthesis to GDS, the post-route ECO
(`flow/eco.tcl`, routed incrementally by `flow/eco_route.tcl`, then repair rounds by `flow/eco_round.tcl`), the
final report and GDS, `signoff run --record`
over every check, and the project's own checks: the clock measurement at SS, TT and FF
(`scripts/measure_clocks.tcl`, which also writes the trunk plan's table), the timing report with the
utilisation of the L and the SLVT share (`flow/report_timing.tcl`), the scan shift simulation through every
chain, the four-state simulation, the hand-off views and their checks, and the layout picture. It took 221 minutes with 8 threads on route-13, with other runs sharing the machine (route-12, alone: about
3 hours 30 minutes, the flow to the base GDS 88 minutes, the ECO with its two repair rounds 75 minutes, sign-off
and the project's checks the rest). `make views` writes the hand-off views of the ECO variant into `build/views/`
(about 8 minutes), and `make views-check` reads them back (doc/integration.rst, Hand-off views).
`make place`, `make cts`, `make route`, `make finish` and `make eco` stop at each stage in `build/flow`.
`scripts/clock_paths.tcl`, run like the clock measurement with `PATHS_ODB` naming a database, lists gclk stage by
stage for the latest and earliest pins, every region and every branch (runs/clock-1.1.rst).

## Layout of the repository

| folder | holds |
|---|---|
| `doc/` | specification, interface, integration notes, trunk plan, floorplan, clocking and pipeline notes, review table |
| `rtl/` | SystemVerilog, one module per file |
| `models/` | simulation models of the two kit macros and of the kit cells that the RTL instantiates |
| `model/` | the Python reference model and the generator of the test cases |
| `tb/` | the self-checking testbench |
| `tests/` | model tests, generated cases, unit benches, the assertion bench, the four-state and scan shift simulations |
| `constraints/` | SDC by mode |
| `flow/` | flow settings and hooks: floorplan, pins, macros, power grid, scan, placement, clock trunk, repair, ECO, views |
| `scripts/` | the floorplan check, the clock measurement, the stage-by-stage clock path report and the checks of the hand-off views |
| `signoff/` | sign-off configuration, the locked limits and the pending misses |
| `runs/` | run table and run records |
