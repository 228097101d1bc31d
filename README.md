# Bergamot-PSW

Bergamot-PSW is the compressed parameter stream writer of one geometry front end of a tile-based GPU. It takes
two 96-bit records per cycle from the binner on `gclk` (900 MHz), delta-codes each record against the previous
record of its bin, packs the codes into per-bin 16-byte chunks in four context and four tail SRAM banks, and
writes them to memory over a 128-bit AXI4 write port on `fclk` (700 MHz) behind a two-clock FIFO. It is one flat
block in ASAP7, taken from SystemVerilog to GDS with OpenROAD-flow-scripts and the project's own floorplan, power
grid, clock and repair scripts.

![Routed layout, run route-7](doc/images/routed.png)

The picture is the routed design of run route-7 (commits ec7df10 to a23eb30, runs/route-7.rst), from the flow's
final report: the L with the notch to the north-east, under the M8 and M9 supply straps. The context SRAMs stand
along the north edge of the west arm, the tail SRAMs under the notch and the FIFO register files south-centre.

## State

The design is not signed off. The RTL is frozen (below). Run route-7 took the flow from synthesis to GDS in one
pass (8 threads, about 2.9 hours), and the whole `signoff run` on its `6_final` database, both modes at SS, TT
and FF, passed 23 groups, among them setup in every mode and corner, DRC, LVS, IR drop and the port buffers. It
failed on signal slew (68 pins at SS), hold in shift mode at FF (-5.5 ps on 9 endpoints), two M2 spacing
faults that detailed routing left beside one SRAM, and clock slew at TT (open). The gclk trunk meets every
limit on the tree but misses insertion delay and skew once routed. Every miss stands in `signoff/pending` with
its figure, and runs/signoff.csv holds the run's figures. The post-route ECO (`make eco`) repairs the slew and
hold misses on its own extraction; since the router of this release cannot take up a routed database, its
routing session routes the whole design again (about two hours), which has not run yet, so `make eco` and
`make signoff` have not run as one command. Each figure below names its run; runs/runs.csv lists every run
with its commit.

| target | limit | measured | run |
|---|---|---|---|
| setup slack, SS, TT and FF, both modes, routed and extracted, 5% OCV | no negative slack | met (+33.8 ps worst) | sign-off of route-7 |
| hold slack, SS, TT and FF, both modes | no negative slack | -5.5 ps in `shift` at FF (9 endpoints, the FIFO's gray pointers into their synchronisers); met elsewhere | sign-off of route-7 |
| signal slew | 0.32 ns | 68 pins over at SS (worst 0.360 ns), 17 at TT, 47 at FF | sign-off of route-7 |
| clock slew at TT | 60 ps | 139 pins over, worst 159 ps (lane local trees) | sign-off of route-7 |
| DRC (no class of error beyond a stock block's) | none | pass (0.544 um M8 straps) | sign-off of route-7 |
| LVS, grid, port buffers | pass | pass (the kit has no antenna rules) | sign-off of route-7 |
| detailed routing violations | none | 2 M2 spacing faults beside the context SRAM of bank 2 (26,806 after the first pass) | route-7 and its sign-off |
| gclk insertion delay / skew at SS, routed | 350 ps / 80 ps | 389.3 ps / 124.2 ps (extracted) | route-7 |
| gclk skew at TT and FF, routed | 80 ps | 105.7 ps and 96.3 ps | route-7 |
| gclk insertion delay / skew at SS, tree only | 350 ps / 80 ps | 342.2 ps / 71.4 ps (placement parasitics) | cts-7 |
| fclk insertion delay / skew at SS, routed | 350 ps / 80 ps | 170.4 ps / 40.5 ps | route-7 |
| regional gate output spread at SS, routed | 30 ps | 28.8 ps | route-7 |
| gclk flops behind regional gates | at least 85% | 97.5% | route-7 |
| SLVT share of cells | at most 35% | 6.3% (88,830 cells) | route-7, `flow/report_timing.tcl` |
| starting utilisation of the L | 54% | 53.9% synthesised, 58.0% routed | place-7, route-7 |
| static IR drop per rail | 3% | 2.23% VDD, 1.65% VSS | sign-off of route-7 |
| scan shift through every chain | all chains | 8 of 8, 14,851 of 14,851 flops | `make scan` on route-7 |
| `records_per_lane_cycle` | at least 1.0 | 1.0003 | sign-off `bench`, route-7 |
| cells (buffers and ties aside) | 1.5 x 100,000 at most | 79,586 | sign-off `size`, route-7 |

The clock figures come from `scripts/measure_clocks.tcl` with the 5% derates, on the routed database with
extracted parasitics and on the clock tree database with placement parasitics. The utilisation and SLVT share
come from `flow/report_timing.tcl` (`REPORT_STAGE=final`), whose own slack figures leave out the derates and are
not sign-off figures.

RTL freeze: the RTL is frozen at commit 4228c9e, the last commit that changed `rtl/`. Later RTL changes need a
reason from a report, a review or a failing test. The outline that 54% starting utilisation gives, from
`flow/size_floorplan.py` on that RTL (run place-7 and the CI runs since), is:

| item | value |
|---|---|
| die | 0 0 289.062 181.440 um |
| core bounding box | 1.080 1.080 287.982 180.360 um (286.902 x 179.280 um, 1.60:1) |
| notch (north-east, no rows, obstructed) | 173.232 99.630 287.982 180.360 um (114.750 x 80.730 um) |
| `die_area_um2` (bounding box of the die) | 52,447.4 |
| area of the L inside the core | 42,172.0 um2 |

Closed:
- specification, interface, integration notes, floorplan, clocking and pipeline notes, and the review table
  with every finding of both reviews and of the layout runs (`doc/`);
- RTL of every unit at full size, the Python reference model (44 tests), the twelve-run self-checking bench
  (17 of 17 items), mutants (26 of 30 and 18 of 20 caught, both bars met) and coverage (98.4% of lines, 98.2%
  of branches), all in `make test`, coverage included from the freeze on;
- the four-state reset simulation in Icarus (`make fourstate`), which found `axi_wlast` without a reset (fixed);
- the scan shift simulation through all eight chains (`make scan`), on the routed databases of route-6 and
  route-7, and its two failing netlists (`make scan-case`);
- first synthesis with both lane counts (104,189 cells with two lanes, 87,222 with one; `LANES` = 1);
- constraints for `func` and `shift`, with port budgets from the mean clock arrival and a reason on every
  exception;
- the flow from synthesis to GDS in one pass (route-6, route-7), with no overflow at global route, and the
  whole `signoff run` on each result, route-7's recorded (runs/route-7.rst, runs/route-6.rst); the earlier
  routing studies are in runs/place-7.rst, runs/route-2.rst, runs/route-4.rst, runs/route-5.rst and
  runs/signoff-route-5.rst;
- setup at SS: met at sign-off on route-7, with a 30 ps setup margin in global route's repair (route-6 missed
  by 83.6 ps, where that repair had ended at +0.004 ps on estimated wires);
- the grid's via stacks: with the 0.544 um M8 straps DRC passes on the routed design (route-6: 570 faults);
- the held buffer before every scan output: the port buffer check passes on route-7;
- scan chains stitched through one local tree after another, which cut the hold buffers at the tree from
  5,263 to 3,355;
- the gclk trunk, gate row, branch repeaters and branch trim, and the clock measurement; every clock limit is
  met on the tree (cts-7); R11 and R12 have their runs in the review table;
- `make views` (hand-off views, one corner a session; run on a clock-tree database only), whose LEF abstract
  now leaves the notch free: the floorplan's notch obstructions are taken off in its session and M1 to M8 are
  obstructed over the L alone (on route-6's database, no obstruction or pin shape of the abstract enters the
  notch above its south half row; the `make views` target itself has not run since);
- the SLVT limit in the timing report, seen to fail on a database with 52.6% SLVT
  (runs/ci-checks-failing-cases.rst).

Open:
- the post-route ECO's routing: the router of this release sees about 1.1 million violations in its first
  pass on a routed database, with or without the kept nets' guides (route-6, two attempts), so
  `flow/eco_route.tcl` now routes the whole design again from its global routes (about two hours, 32 GB).
  On route-7 the repair ran (538 hold buffers, 21 slew buffers; estimated hold +15.0 ps, 26 slew misses) and
  the routing session has not run, so `make eco` and `make signoff` have never run as one command;
- with it, signal slew (68 pins at SS, worst 0.360 ns), hold in `shift` at FF (-5.5 ps, 9 endpoints) and the
  two M2 spacing faults that detailed routing left beside the context SRAM of bank 2, all on route-7;
- the gclk trunk misses its limits once routed: 389.3 ps of insertion delay and 124.2 ps of skew at SS on
  route-7 (417.7 and 145.2 on route-6), although the tree meets them (342.2 and 71.4, cts-7). The branches
  arrive within about 40 ps of one another; the local trees that the tool builds below the branch ends spread
  45 to 52 ps once routed against about 10 ps estimated, and routed branch wires stay slower than estimated.
  The clock nets are routed at the default width, partly on M2 to M4, since the wide rule is taken off before
  global routing (runs/route-7.rst). Four trunk designs (cts-3 to cts-5, cts-7) have missed the routed
  limits; the clock wires' routing is what limits them;
- clock slew at TT on 139 pins of the lane's local trees (159 ps against 60 ps);
- the hand-off views on the routed design;
- the ECO's flavour trim of the clock branches made timing worse on both routed runs and is left out unless
  `ECO_BRANCH_TRIM` is 1;
- the size: 79,586 cells at sign-off (buffers and ties aside) against the planned 50,000, mostly registers;
- CI (`make test`) takes about 30 minutes (a clean clone of b041455 with an empty HOME passed in 32 minutes,
  beside a detailed route) against the 20-minute aim, most of it global placement and detailed placement;
- the unit bench of the write side (`tests/unit/run_write_side.sh`) is not in `make test`;
- the RTL's own assertions run only in Verilator with `--assert`, which the sign-off bench does not set;
- the four-state simulation runs on a rewritten copy of the RTL, because Icarus 13 cannot read some of it;
- the packer's two slot paths (`rtl/psw_packer.sv`) repeat each other;
- the mutants that survive the sign-off's mutation run (5 noted in route-7's sign-off, both bars met) have no
  stronger test yet.

## Tools

The project needs the machine's `signoff` command (the sign-off of record: only `SIGNOFF PASS` is signed off),
OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, Yosys with `read_slang`, Verilator 5, Icarus
Verilog, Python 3.11 with pytest, and KLayout. The layout picture was made with OpenROAD's GUI (`make
flow-image`) and reduced with ImageMagick's `convert`.

## Test

```
make test
```

runs, three jobs at a time: the flow through placement with its checks (`make ci-place`), `signoff run
--early` on the placed database, a lint of the RTL, the reference model's tests, `signoff run --only
lock,design,bench` (which also compares the sign-off limits with their locked copy), the four-state
simulation, mutants and coverage. It takes about 31 minutes. CI runs `.ci/run`, which installs pytest and
calls `make test`. `make place`, `make cts`, `make route` and `make finish` run the flow to each stage in
`build/flow`, and `make eco` runs the post-route ECO into the flow variant `eco`; `make flow-report` prints the
placed timing summary.

`make signoff` runs the flow from synthesis through the ECO to GDS, then `signoff run --record` over every
check, and the project's
own measurements: the clock figures at SS, TT and FF (`scripts/measure_clocks.tcl`), the utilisation of the L
and the SLVT share with the routed timing at SS (`flow/report_timing.tcl`), the scan shift simulation, the
four-state simulation and the hand-off views (`make views`, into `build/views/`). It takes several hours and
runs outside CI.

## Layout of the repository

| folder | holds |
|---|---|
| `doc/` | specification, interface, integration notes, floorplan, clocking and pipeline notes, review table |
| `rtl/` | SystemVerilog, one module per file |
| `models/` | simulation models of the two kit macros and of the kit cells that the RTL instantiates |
| `model/` | the Python reference model and the generator of the test cases |
| `tb/` | the self-checking testbench |
| `tests/` | model tests, generated cases, unit benches, the four-state and scan shift simulations |
| `constraints/` | SDC by mode |
| `flow/` | flow settings and hooks: floorplan, pins, macros, power grid, scan, placement, clock trunk, repair |
| `scripts/` | the floorplan check and the clock measurement |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | run table and run records |
