# Bergamot-PSW

Bergamot-PSW is the compressed parameter stream writer of one geometry front end of a tile-based GPU. It takes
two 96-bit records per cycle from the binner on `gclk` (900 MHz), delta-codes each record against the previous
record of its bin, packs the codes into per-bin 16-byte chunks in four context and four tail SRAM banks, and
writes them to memory over a 128-bit AXI4 write port on `fclk` (700 MHz) behind a two-clock FIFO. It is one flat
block in ASAP7 (an L-shaped outline with a notch for the binner's vertex cache), taken from SystemVerilog to GDS
with OpenROAD-flow-scripts and the project's own floorplan, power grid, clock trunk, scan and repair scripts.

![Routed layout of run route-12](doc/images/routed.png)

Run route-12 (commit 67997a0), drawn by `make image`: cells grey, the ten macros outlined, supply layers hidden, the
gclk trunk in colour from the root mux on the west edge through the gate column to the heads and branches.

## Targets

Release 1.0 is run route-11, `make signoff` on a clean clone of commit 3b68366 (runs/route-11.rst). Run route-12
is `make signoff` on a clean clone of commit 67997a0, the main line with the routed trim, its repair rounds and the
min Liberty libraries (runs/route-12.rst). A row names the run of each figure. runs/signoff.csv holds route-11's
sign-off figures.

| target | limit | measured | run |
|---|---|---|---|
| sign-off (`signoff run`, both modes, SS, TT and FF, extracted, 5% OCV) | SIGNOFF PASS | **SIGNOFF FAIL**, 26 of 28 groups: `grid` and `ir` fail on 30 supply pins of 15 trim stages that the ECO added (fixed at 23a8818; with the fix applied to route-12's database both pass) | route-12 |
| | | SIGNOFF PASS, 28 groups | route-11 |
| setup slack, worst (SS) | no negative slack | +3.3 ps | route-12 |
| hold slack, worst (FF) | no negative slack | +3.1 ps | route-12 |
| port budgets: binner 450 / 500 ps, flush and status 390 ps, AXI 640 / 570 ps | met with 0 ps hold budgets | met (inside the slack above) | route-12 |
| signal slew, capacitance, fanout | sign-off limits | met (`electrical` 13 of 13); worst slew 263 ps against 320 ps on route-11 | route-12, route-11 |
| clock slew at TT | 60 ps | 27.3 ps, 0 pins over | route-12 |
| detailed routing violations, DRC, LVS | none | 0, pass, pass | route-12 |
| gclk insertion delay at SS | 350 ps | **376.4 ps** (pending; 402.1 ps on route-11) | route-12 |
| gclk skew at SS / TT / FF | 80 ps | 68.6 / 63.9 / 62.4 ps (route-11: 114.2 / 85.6 / 74.7 ps) | route-12 |
| fclk insertion delay / skew at SS | 350 ps / 80 ps | 163.9 ps / 29.9 ps | route-12 |
| regional gate output spread at SS | 30 ps | 13.4 ps | route-12 |
| gclk flops behind regional gates | at least 85% | 97.5% | route-12 |
| SLVT share of cells | at most 35% | 6.6% of 90,023 | route-12 |
| starting utilisation of the L | 54% | 53.9% synthesised, 58.0% routed | place-7, route-12 |
| outline (`die_area_um2`) | at most 52,447.5 um2 | 52,447.4 um2 | route-12 |
| static IR drop per rail | 3% | 2.23% VDD, 1.65% VSS (route-12's database with the supply fix; route-12 itself: not counted) | route-12, route-11 |
| `records_per_lane_cycle` on the workload | at least 1.0 | 1.0003 | route-12 |
| power on the workload at TT | (reported) | 79.9 mW | route-12 |
| cells (buffers and ties aside) | 1.5 x 100,000 at most | 79,586 (planned 50,000, see below) | route-11 |
| scan shift through every chain | all chains | 8 of 8, 14,851 flops | route-12, `make scan` |
| four-state reset simulation | no unknown control output | pass | route-12, `make fourstate` |
| hand-off views read back (LEF, GDS) | all items | 13 of 13 | route-12, `make views-check` |
| Liberty views against flat timing at SS and FF (max library for setup, min library for hold) | within 5 ps | 46 of 46 at SS, 46 of 46 at FF; outputs within 2.8 ps (setup) and 2.6 ps (hold) of flat timing | route-12, `make views-check` |
| coverage, mutants | sign-off bars | 98.6% lines, 97.6% branches; 93.3% and 90.0% of mutants (both groups pass on route-12) | route-11 |

The clock figures come from `scripts/measure_clocks.tcl` (late arrival with the 5% derates, common-path
pessimism removed) on the routed and extracted database. The plan estimated about 50,000 instances; the frozen
RTL synthesises to 87,534 cells, 79,586 without buffers and ties, mostly registers (the eviction buffers, the
26-entry seal queue, the header FIFO and the pipeline registers), as the specification's size section counts.

## State

The block is **not signed off**. Release 1.0 (route-11) has SIGNOFF PASS but misses the gclk insertion delay and
skew. Route-12, the main line's whole run, meets the gclk skew at SS, TT and FF and passes every timing group, but
`signoff run` failed its `grid` and `ir` groups on a fault of the ECO that commit 23a8818 fixes (below), and the
gclk insertion delay at SS still misses (376.4 against 350 ps), which stands in `signoff/pending`. The RTL is
frozen at commit 4228c9e; the outline (die 289.062 x 181.440 um, north-east notch 114.750 x 80.730 um) is fixed
with it.

Since release 1.0 the main line has changed in four ways:
- The post-route ECO trims every clock branch again on the extracted routed wires, keeping each chain's first
  stage (doc/clocking.rst, Trim on the routed wires), and after its route it extracts the result, repairs it again
  and routes the changed nets, until a round changes nothing (`flow/eco_round.tcl`). On route-12 the first round
  found the one hold miss that the trim leaves (-2.4 ps at FF on `scan_in[4]`, whose shift budget takes its
  reference register on the trimmed clock), mended it with one buffer, and the second round found nothing.
  `ECO_ROUTED_TRIM=0` leaves the trim out. `ECO_TRIM_FIRST_STAGES=1` sizes first stages too (360.6 ps and 74.3 ps
  on route-11's database, eco-9), but that sends 64 branch wires back to the router, and the repair round after it
  put 100 hold buffers beside tail bank 3's SRAM whose route did not converge (eco-11).
- The trim's new stages get their supply nets in the ECO (commit 23a8818). Route-12 ran before that commit, and its
  15 new stages had none, so `grid` and `ir` failed; with the same step applied to route-12's database both pass
  (IR drop 2.23% VDD, 1.65% VSS). 23a8818 has not been through a whole `make signoff`.
- Each Liberty view has a min library beside it with the early clock-to-output delays (`flow/views_min.py`), and
  `make views-check` compares both with flat timing at SS and FF.
- Run cts-19's tree changes (70 um branch stages, stage places clear of macros, SLVT root muxes, level split)
  stand in the flow behind `CLOCK_TREE_FAR_BRANCHES=1`, off by default.

Closed:
- specification, interface, integration notes, trunk plan, floorplan, clocking and pipeline notes, and the
  review table (`doc/`);
- RTL of every unit at full size, the Python reference model, the twelve-run self-checking testbench, the
  write-side unit bench and the assertion bench (each assertion group seen to fire on a bad input), all in
  `make test`; mutants (survivors argued equivalent in tb/README, one listed miss) and coverage;
- every sign-off group on route-11: setup and hold in both modes at SS, TT and FF, port budgets and port skew,
  signal and clock slew, DRC, LVS, routing, grid and IR drop, power, equivalence, crossings and the bench;
- the regional gate output spread (gates sized for their loads, 13.4 ps) and the clock slew (leaves split where
  they straddle a macro, 0 pins over 60 ps);
- the gclk skew at SS, TT and FF on a whole run (route-12: 68.6, 63.9 and 62.4 ps), with every timing group of
  sign-off passing after the ECO's repair rounds;
- Liberty views that are safe for hold: a min library beside each max library, checked against flat timing at SS
  and FF (`make views-check`), and seen to fail on a broken min library (`make views-case`);
- the post-route ECO routes only its changed nets among the kept wires (route-11: 42 nets, 0 violations,
  28.9 minutes), with a second pass over the nets of any violation left and the whole re-route as make's
  fallback (runs/eco-route.rst);
- the two hold analyses of one database agree since the timing report reads its SPEF before the constraints
  (runs/hold-compare.rst);
- the hand-off views (`make views`): GDS, LEF, scan-inserted netlist with the chain list, SPEF, and Liberty and
  constraints of both modes at SS, TT and FF, each from a single-corner session; the LEF and GDS read back clean
  and both view checks fail on their own broken inputs (`make views-case`);
- the layout picture and the trunk plan's table, both generated by `make signoff`.

Open (each stands in `signoff/pending` where it is a limit):
- gclk insertion delay at SS: 376.4 ps against 350 ps on route-12 (402.1 ps on route-11); 360.6 ps with the
  first stages sized (eco-7, not accepted, above). Three attempts at a redesign (runs/clock-1.1.rst: the routed
  trim, faster far branches from route-11's placement in cts-19, and the routed trim that keeps every branch wire
  in eco-8) missed. The slowest far tail branches set it: their wires are long, and partly on M2 to M4, already in
  the global route. The next change (doc/clocking.rst, Far branch wires routed first: the plan) writes their
  global routes along the line and routes them first; its review (doc/design_review.rst, F1 to F8) is in, and no
  attempt has run;
- release 1.1 awaits one whole `make signoff` of commit 23a8818 or later (below);
- the min Liberty libraries (`flow/views_min.py`) move each late clock-to-output table to the early arrival at
  the port's own load and keep the late path's load slope and transitions; they are checked against flat timing in
  `func` at SS and FF (route-11's ECO database at c967c9d, and route-12), not in `shift`, where OpenSTA
  stops the gated clocks once `scan_en` is constant, and not at TT;
- the ECO route's second pass has run once, in eco-11, where it did not clear the 88 violations west of tail bank
  3's SRAM; a repair round whose route fails keeps the route before it, and the first route's fallback
  (`ECO_ROUTE_ALL=1`) routes every wire again, the clock's too (review F6);
- `flow/report_timing.tcl` in `shift` reads the kit's clock gate arcs without their conditions (hold -38.6 ps
  on 8 endpoints on route-11 and route-12, where sign-off passes), so its shift figures are not sign-off figures;
- with `scan_en` constant, plain OpenSTA stops every clock behind the regional gates (the kit's ICG gives
  `GCLK` the function `(!VDD) + (VSS)`); the shift views are written with `scan_en` free;
- the four-state simulation runs on a rewritten copy of the RTL, because Icarus 13 cannot read some of it;
- mutant 23 survives as a listed miss (tb/README);
- the packer's two slot paths (`rtl/psw_packer.sv`) repeat each other, and `scripts/clock_paths.tcl` loads and
  extracts the design in the same lines as `scripts/measure_clocks.tcl`, which was kept unchanged as the judge of
  the clock attempts.

## Release 1.0

Release 1.0 is commit 3b68366, tagged `v1.0` in this repository (it has no remote to push the tag to). Its
figures are run route-11 (runs/route-11.rst): `make signoff` on a clean clone of commit 02a1f47 built the flow to
the base variant's GDS; the ECO session then stopped on an OpenSTA crash, and `make signoff` on the same clone at
commit c66cd4e, whose flow inputs up to routing are those of 02a1f47, found those stages up to date and ran the
ECO and every check; the clock step was run again at 6fc2220 (a quoting fault in make) and `signoff run` at
3b68366 (a stale pending row removed). Later commits change only documents.

The block is **not signed off**. `signoff run` gives SIGNOFF PASS, and the pending rows that stand are the
project's own checks: `gclk_insertion` and `gclk_skew` (three trunk attempts missed, best figures above) and
`views_liberty_hold` (a limit of the timing model writer). The views of this release are built by `make views`
from the ECO variant's database and listed in doc/integration.rst, Hand-off views; the trunk plan is
doc/trunk_plan.rst.

## Release 1.1

Release 1.1 has not been cut. Its candidate, route-12 (`make signoff` on a clean clone of commit 67997a0, 8
threads), ran the whole flow with the routed trim, the repair rounds and the min Liberty libraries: every timing,
clock, electrical, routing, DRC and LVS group passed, the gclk skew met 80 ps at SS, TT and FF, and the scan
shift and four-state simulations passed, but `grid` and `ir` failed on the 15 trim stages without supply nets
(runs/route-12.rst). Commit 23a8818 fixes that; release 1.1 is the next whole `make signoff` from a clean clone
once it passes. The gclk insertion delay at SS (376.4 ps) will stand in `signoff/pending` in it. `v1.0` still
builds release 1.0.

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
pytest and calls `make test`; on a clean clone with an empty HOME it took 14 minutes at commit 93f41b1.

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
chain, the four-state simulation, the hand-off views and their checks, and the layout picture. It took about 3 hours 30 minutes with 8 threads on route-12 (the flow to the base
GDS 88 minutes, the ECO with its two repair rounds 75 minutes, sign-off and the project's checks the rest). `make views` writes the hand-off views of the ECO variant into `build/views/`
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
