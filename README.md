# Bergamot-PSW

Bergamot-PSW is the compressed parameter stream writer of one geometry front end of a tile-based GPU. It takes
two 96-bit records per cycle from the binner on `gclk` (900 MHz), delta-codes each record against the previous
record of its bin, packs the codes into per-bin 16-byte chunks in four context and four tail SRAM banks, and
writes them to memory over a 128-bit AXI4 write port on `fclk` (700 MHz) behind a two-clock FIFO. It is one flat
block in ASAP7 (an L-shaped outline with a notch for the binner's vertex cache), taken from SystemVerilog to GDS
with OpenROAD-flow-scripts and the project's own floorplan, power grid, clock trunk, scan and repair scripts.

![Routed layout of run route-16](doc/images/routed.png)

Run route-16, release 1.3 (commit 02eb15f), drawn by `make image`: cells grey, the ten macros outlined, supply
layers hidden, the gclk trunk in colour from the root mux on the west edge through the gate column to the heads
and branches.

## Targets

Release 1.3 is run route-16 (runs/route-16.rst): `make signoff` at commit 02eb15f on the clone and build of
run route-15, a clean clone of commit c8317bd (runs/route-15.rst), whose flow up to the base variant's GDS is
02eb15f's. Route-17 (runs/route-17.rst), one `make signoff` on a clean clone of 2851eb8, whose flow is 02eb15f's,
rebuilt the release from synthesis in one run and gave the same layout and every figure below unchanged. A row
names the run of each figure. runs/signoff.csv holds route-16's sign-off figures.

| target | limit | measured | run |
|---|---|---|---|
| sign-off (`signoff run`, both modes, SS, TT and FF, extracted, 5% OCV) | SIGNOFF PASS | SIGNOFF PASS, 28 groups | route-16 |
| setup slack, worst (SS) | no negative slack | +24.0 ps | route-16 |
| hold slack, worst (FF) | no negative slack | +4.5 ps | route-16 |
| port budgets: binner 450 / 500 ps, flush and status 390 ps, AXI 640 / 570 ps | met with 0 ps hold budgets | met (inside the slack above) | route-16 |
| signal slew, capacitance, fanout | sign-off limits | met (`electrical` 13 of 13) | route-16 |
| clock slew at TT | 60 ps | 26.2 ps, 0 pins over | route-16 |
| detailed routing violations, DRC, LVS | none | 0, pass, pass | route-16 |
| gclk insertion delay at SS | 350 ps | 336.1 ps (route-15: 355.4 ps) | route-16 |
| gclk skew at SS / TT / FF | 80 ps | 78.6 / 61.7 / 58.2 ps (route-15: 100.9 / 88.8 / 82.4 ps) | route-16 |
| fclk insertion delay / skew at SS | 350 ps / 80 ps | 156.8 ps / 30.1 ps | route-16 |
| regional gate output spread at SS | 30 ps | 14.2 ps | route-16 |
| gclk flops behind regional gates | at least 85% | 97.5% | route-16 |
| SLVT share of cells | at most 35% | 5.9% of 90,354 | route-16 |
| starting utilisation of the L | 54% | 53.9% synthesised, 58.1% routed | place-7, route-16 |
| outline (`die_area_um2`) | at most 52,447.5 um2 | 52,447.4 um2 | route-16 |
| static IR drop per rail | 3% | 2.23% VDD, 1.65% VSS | route-16 |
| `records_per_lane_cycle` on the workload | at least 1.0 | 1.0003 | route-16 |
| power on the workload at TT | (reported) | 79.9 mW | route-16 |
| cells (buffers and ties aside) | 1.5 x 100,000 at most | 79,586 (planned 50,000, see below) | route-11 |
| scan shift through every chain | all chains | 8 of 8, 14,851 flops | route-16, `make scan` |
| four-state reset simulation | no unknown control output | pass | route-16, `make fourstate` |
| hand-off views read back (LEF, GDS) | all items | 13 of 13 | route-16, `make views-check` |
| Liberty views against flat timing at SS, FF and TT (max library for setup, min library for hold) | within 5 ps | 46 of 46 in both modes at each corner; outputs within 2.3 ps (setup) and 2.0 ps (hold) | route-16, `make views-check` |
| coverage, mutants | sign-off bars | 98.6% lines, 97.6% branches; 93.3% and 90.0% of mutants (both groups pass on route-16) | route-11 |

The clock figures come from `scripts/measure_clocks.tcl` (late arrival with the 5% derates, common-path
pessimism removed) on the routed and extracted database, whose SPEF equals sign-off's (both carry the
platform's via resistances). The plan estimated about 50,000 instances; the RTL of
commit 4228c9e synthesised to 87,534 cells, 79,586 without buffers and ties, mostly registers (the eviction buffers, the
26-entry seal queue, the header FIFO and the pipeline registers), as the specification's size section counts.

## State

Release 1.3 (route-16) is **signed off**: `make signoff` gave SIGNOFF PASS with 28 groups, and the clock
measurement at SS, TT and FF, the scan shift simulation, the four-state simulation and the view checks passed
(runs/route-16.rst). With the pending list empty, `signoff run --release` at 50aad78 on the same build gave SIGNOFF PASS with 29 groups. The floorplan check passes in `make test` (16 of 16 on a clean clone of 954d8f8, whose flow up to placement is 02eb15f's). Nothing stands in
`signoff/pending`.

Release 1.3 carries two changes to a design that had been laid out. The parser now holds a configuration record
of slot 1 for one cycle when slot 0 of the same beat drops a reserved record, so that a `STATUS_CLEAR` behind a
reserved record clears its `TYPE_ERROR` (commit 62dd1c8, the only RTL change since 4228c9e; the config run of the
testbench fails on the RTL before it at the two checks after that beat, and a hand run with `LANES = 2` did the
same). The clock measurement and the hand-off SPEF set the cut resistances as the other extractions do
(`flow/cut_resistance.tcl`, c8317bd). That changes nothing: the database already holds the same values from the
platform's RC script, so every extraction of the project, as sign-off's, carries the platform's via resistances.
Route-15, the first layout of that commit, missed the gclk insertion delay and skew (355.4 ps and 100.9 ps at
SS), because four local trees had slow first nets; the ECO now splits such nets before it trims the branches
(`flow/eco_split.tcl`, 02eb15f), and route-16 met both. The outline (die 289.062 x 181.440 um, north-east notch 114.750 x 80.730 um) is unchanged.
The commits after 02eb15f change comments, documents, records and tests only.

Since release 1.0 the main line has changed in these ways:
- The post-route ECO trims every clock branch again on the extracted routed wires, keeping each chain's first
  stage (doc/clocking.rst, Trim on the routed wires), and after its route it extracts the result, repairs it again
  and routes the changed nets, until a round changes nothing (`flow/eco_round.tcl`). The trim's new stages get
  their supply nets in the ECO. `ECO_ROUTED_TRIM=0` leaves the trim out. `ECO_TRIM_FIRST_STAGES=1` sizes first
  stages too (360.6 ps and 74.3 ps on route-11's database, eco-9), but that sends 64 branch wires back to the
  router, and the repair round after it put 100 hold buffers beside tail bank 3's SRAM whose route did not
  converge (eco-11).
- Each Liberty view has a min library beside it with the early clock-to-output delays (`flow/views_min.py`), and
  `make views-check` compares both with flat timing at SS, FF and TT in both modes (the TT pair since ea18b12,
  the shift pair since 2a7f0b2).
- `flow/clock_lines.tcl` (on by default since release 1.2; `CLOCK_LINES=0` builds release 1.1's flow) writes the
  trunk nets' guides along their lines on M6 and M7 after the global route, sizes the first stage behind each
  long branch wire, makes the root mux SLVT, the root buffer a BUFx12f and the gates of the far branches ICGx5,
  and gives the wires before the gates and those of the six far branches a free track on each side at the minimum
  width (doc/clocking.rst, Release 1.2: the plan; runs/clock-1.1.rst and runs/clock-1.2.rst for the attempts).
- Each repair round of the ECO first repairs hold in shift mode at FF, in a session with the FF corner alone and
  the shift constraints (`flow/eco_shift.tcl`), where the functional round's view had read an AXI output 6 ps
  better than sign-off. The flow's own sessions read the shift constraints with `scan_en` free
  (`flow/shift_constraints.tcl`), because OpenSTA passes no clock through the kit's ICG with SE held at 1; the
  timing report in `shift` now reads hold at SS as sign-off does.
- When the ECO's incremental route stops with `DRT-1231` (a pin without an access point, on a net that the ECO did
  not touch), `flow/eco_route.tcl` releases that pin's net, gives it back its global route and routes again, up to
  three times, before make's fallback (`ECO_ROUTE_ALL=1`), which routes every signal net again and keeps the
  trunk's wires (review F6). Route-14 met it on one seal queue pin and routed clean in 35.1 minutes.
- The ECO starts by splitting each local-tree net with four or more loads and over 20 ps from its driver to its
  latest load at SS: a copy of the driver beside it takes the far half of the loads, the changed nets are routed,
  and the result is extracted again for the routed trim (`flow/eco_split.tcl`, on by default;
  `ECO_CLOCK_SPLIT=0` leaves it out).
- Run cts-19's tree changes (70 um branch stages, stage places clear of macros, SLVT root muxes, level split)
  stand in the flow behind `CLOCK_TREE_FAR_BRANCHES=1`, off by default.

Closed:
- specification, interface, integration notes, trunk plan, floorplan, clocking and pipeline notes, and the
  review table (`doc/`);
- RTL of every unit at full size, the Python reference model, the twelve-run self-checking testbench, the
  write-side unit bench and the assertion bench (each assertion group seen to fire on a bad input), all in
  `make test`; mutants (survivors argued equivalent in tb/README, one listed miss) and coverage;
- every sign-off group on route-16: setup and hold in both modes at SS, TT and FF, port budgets and port skew,
  signal and clock slew, DRC, LVS, routing, grid and IR drop, power, equivalence, crossings and the bench;
- the gclk insertion delay at SS (336.1 ps against 350 ps on route-16, with the local tree split; route-14 read
  324.2 ps on release 1.2's layout), the gclk skew at SS, TT and FF, the regional gate output spread and the clock
  slew;
- Liberty views that are safe for hold: a min library beside each max library, checked against flat timing in
  both modes at SS, FF and TT (`make views-check`), and seen to fail on a broken min library in both modes
  (`make views-case`);
- the post-route ECO routes only its changed nets among the kept wires, with a second pass over the nets of any
  violation left, the `DRT-1231` handler, and the whole re-route as make's fallback (runs/eco-route.rst);
- the two hold analyses of one database agree since the timing report reads its SPEF before the constraints
  (runs/hold-compare.rst);
- the hand-off views (`make views`): GDS, LEF, scan-inserted netlist with the chain list, SPEF, and Liberty and
  constraints of both modes at SS, TT and FF, each from a single-corner session; the LEF and GDS read back clean
  and both view checks fail on their own broken inputs (`make views-case`);
- the layout picture and the trunk plan's table, both generated by `make signoff` (route-16);
- the parser's slot order for a status set and clear in one beat, with its testbench case;
- the testbench's twelve runs with the design at `LANES` = 2 (`make two-lanes`, 12 of 12, workload 1.0000
  records per lane cycle), which the sign-off's bench cannot run, and two one-line faults of the packer's
  two-lane C8 terms (slot 1's fill sum, the 64-byte size bound), which the one-lane bench cannot see and which
  fail 10 and 2 of its runs (`make two-lanes-case`, tb/README.rst, Two lanes);
- release 1.3 rebuilds from a clean checkout in one `make signoff` (route-17: the same GDS layout and sign-off
  figures as route-16).

Open (weaknesses that no limit covers):
- the gclk skew at SS is 78.6 ps, 1.4 ps inside its limit; the earliest pin is in a split branch whose middle the
  routed trim left 13 ps under its target;
- the shift views are written and checked with `scan_en` free, so they also carry the functional D pins'
  `scan_clk` arcs and are stricter than shift mode itself; with `scan_en` constant, plain OpenSTA stops every
  clock behind the regional gates (the kit's ICG gives `GCLK` the function `(!VDD) + (VSS)`);
- the min Liberty libraries (`flow/views_min.py`) move each late clock-to-output table to the early arrival at the
  port's own load and keep the late path's load slope and transitions;
- the ECO route's second pass has run once, in eco-11, where it did not clear the 88 violations west of tail bank
  3's SRAM; a repair round whose route fails keeps the route before it;
- the four-state simulation runs on a rewritten copy of the RTL, because Icarus 13 cannot read some of it;
- mutant 23 survives as a listed miss (tb/README): it changes only the order and time of a flush's writes, which
  the interface leaves free;
- the packer's two slot paths (`rtl/psw_packer.sv`) repeat each other;
- the sign-off's mutants and coverage elaborate one lane, so the two-lane code is checked only by the twelve
  runs at `LANES` = 2 and the two faults of `make two-lanes-case`;
- the RTL's assertions judge in every cycle in which the synchronised reset reads high, also before the first
  reset: with `LANES` = 2 and every register starting at 1, the allocator's grant-terms assertion stops every
  run at 1 ns, so `make two-lanes` starts from zeros, as the sign-off's bench does;

## Release 1.3

Release 1.3 is commit 02eb15f, and its figures are run route-16 (runs/route-16.rst): `make signoff` with 8 threads
and an empty HOME on route-15's clone, checked out at 02eb15f with its files dated before route-15's results, so
that make found synthesis to the base variant's GDS up to date and ran the ECO with the local tree split and every
check. Route-15 (runs/route-15.rst) is one uninterrupted `make signoff` on a clean clone of c8317bd, whose flow up
to the base variant is 02eb15f's; it took 198 minutes and gave SIGNOFF PASS, but its clock measurement failed.
Route-17 (runs/route-17.rst) is one uninterrupted `make signoff` on a clean clone of 2851eb8 (02eb15f's flow with
corrected documents), 234 minutes: SIGNOFF PASS with 28 groups, the same clock figures, a runs/signoff.csv equal
to route-16's, and a final GDS that KLayout's layout comparison finds identical to route-16's.
The views of the release are built by `make views` from the ECO variant's database (doc/integration.rst, Hand-off
views); the trunk plan is doc/trunk_plan.rst.

## Release 1.2

Release 1.2 is commit abe2364, and its figures are run route-14: one uninterrupted `make signoff` on a clean
clone of that commit with 8 threads and an empty HOME (runs/route-14.rst, 186 minutes), with nothing else
routing on the machine. `signoff run` gave SIGNOFF PASS with 28 groups, and the clock measurement, the scan shift
through all eight chains, the four-state simulation and the view checks passed. It carries the clock lines of
release 1.2's plan (doc/clocking.rst), which take the gclk insertion delay at SS from 376.4 ps to 324.2 ps with
the skew at 69.5, 60.6 and 56.3 ps at SS, TT and FF, the shift hold repair in the ECO's rounds, and the ECO
route's `DRT-1231` handler, which route-14 needed once. The views of the release are built by `make views` from
the ECO variant's database (doc/integration.rst, Hand-off views); the trunk plan is doc/trunk_plan.rst.
Commit abe2364 still lists `gclk_insertion` in `signoff/pending` with release 1.1's figure; the row was removed
after the run (fe123fd), because the measurement passed.

## Release 1.1

Release 1.1 is commit 1acc7af, and its figures are run route-13: one uninterrupted `make signoff` on a clean
clone of that commit with 8 threads and an empty HOME (runs/route-13.rst, 221 minutes). `signoff run` gave
SIGNOFF PASS with 28 groups; the clock measurement, the scan shift through all eight chains, the four-state
simulation and the view checks passed. It carries the routed trim with its repair rounds (gclk skew 68.6, 63.9
and 62.4 ps at SS, TT and FF, against 114.2, 85.6 and 74.7 ps in release 1.0) and the min Liberty libraries that
make the views safe for hold. It is not signed off: its gclk insertion delay at SS is 376.4 ps against 350 ps.
Commit 1acc7af still builds it, and so does the main line with `CLOCK_LINES=0`.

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
(Verilator with `--assert`), the testbench at `LANES` = 2 and its two fault cases, the four-state simulation,
mutants and coverage. CI runs `.ci/run`, which installs
pytest and calls `make test`; on a clean clone with an empty HOME it passed in 19 min 3 s at commit d29047e (12 of 12),
where commit a0a68cd, without the two `LANES` = 2 steps, took 19 min 11 s on the same machine.

```
make signoff
make views
```

`make signoff` rebuilds everything from a clean checkout: the flow from synthesis to GDS, the post-route ECO
(the local tree split of `flow/eco_split.tcl` and its route, then `flow/eco.tcl`, routed incrementally by
`flow/eco_route.tcl`, then repair rounds by `flow/eco_round.tcl`), the final report and GDS, `signoff run --record`
over every check, and the project's own checks: the clock measurement at SS, TT and FF
(`scripts/measure_clocks.tcl`, which also writes the trunk plan's table), the timing report with the
utilisation of the L and the SLVT share (`flow/report_timing.tcl`), the scan shift simulation through every
chain, the four-state simulation, the hand-off views and their checks, and the layout picture. With 8 threads
(and a CI run beside it for its first 16 minutes), the whole run took 234 minutes on route-17: the flow to the
base GDS 119, the ECO with the split and one repair round 77, and sign-off and the project's checks 38.
`make views` writes the hand-off views of the ECO variant into `build/views/`
(about 8 minutes), and `make views-check` reads them back (doc/integration.rst, Hand-off views).
`make place`, `make cts`, `make route`, `make finish` and `make eco` stop at each stage in `build/flow`.
`scripts/clock_paths.tcl`, run like the clock measurement with `PATHS_ODB` naming a database, lists gclk stage by
stage for the latest and earliest pins, every region and every branch (runs/clock-1.1.rst).
`flow/eco_macro_rise.tcl` is not part of the build: it is the one-off stage that moved route-4's macros onto the
M4 tracks, and it runs at commit 8a66012.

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
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | run table and run records |
