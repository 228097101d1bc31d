# Bergamot-PSW

Bergamot-PSW is the compressed parameter stream writer of one geometry front end of a tile-based GPU. It takes
two 96-bit records per cycle from the binner on `gclk` (900 MHz), delta-codes each record against the previous
record of its bin, packs the codes into per-bin 16-byte chunks in four context and four tail SRAM banks, and
writes them to memory over a 128-bit AXI4 write port on `fclk` (700 MHz) behind a two-clock FIFO. It is one flat
block in ASAP7, taken from SystemVerilog to GDS with OpenROAD-flow-scripts and the project's own floorplan, power
grid, clock and repair scripts.

![Routed layout, run route-6](doc/images/routed.png)

The picture is the routed design of run route-6 (commit f446551), from the flow's final report: the L with the
notch to the north-east, under the M8 and M9 supply straps. The context SRAMs stand along the north edge of the
west arm, the tail SRAMs under the notch and the FIFO register files south-centre.

## State

The design is not signed off. The RTL is frozen (below). Run route-6 took the flow from synthesis to GDS in one
pass (commit f446551, 8 threads, about 2.7 hours), and the whole `signoff run` on its `6_final` database, both
modes at SS, TT and FF, passed 24 checks and failed 4: setup at SS in `func` by 83.6 ps, signal slew on 276 pins
and one unbuffered scan output, clock slew at TT on 107 pins, and two DRC rules of the power grid's via stacks.
Hold passes in every mode and corner. The gclk trunk misses its insertion and skew limits. Every miss stands in
`signoff/pending` with its figure, and runs/signoff.csv holds the run's figures. The post-route ECO
(`flow/eco.tcl`, `flow/eco_route.tcl`, `make eco`) repairs on its own extraction, which matches sign-off's
figures, but its routing session ended in a segmentation fault with 2,740 nets left open, so it has no routed
result, and the grid fix for the DRC rules (commit 0ff5069) has been checked on a floorplan only. Each figure below names
its run; runs/runs.csv lists every run with its commit.

| target | limit | measured | run |
|---|---|---|---|
| setup slack at SS, `func`, routed and extracted, 5% OCV | no negative slack | -83.6 ps (812 of 30,979 endpoints) | sign-off of route-6, commit f446551 |
| setup slack at SS, `shift` | no negative slack | met | sign-off of route-6 |
| hold slack at SS, TT and FF, both modes | no negative slack | met (+2.3 ps worst) | sign-off of route-6 |
| signal slew at SS | 0.32 ns | 276 pins over, worst 0.489 ns | sign-off of route-6 |
| clock slew at TT | 60 ps | 107 pins over, worst 187 ps | sign-off of route-6 |
| DRC (no class of error beyond a stock block's) | none | M6.W.2 460, V7.M7.EN.1 110, on the M5 to M8 via stacks | sign-off of route-6; both passed on a floorplan with 0.544 um M8 straps (commit 0ff5069) |
| LVS, routing, grid, antennas | pass | pass (the kit has no antenna rules) | sign-off of route-6 |
| detailed routing violations | none | 0 (28,180 after the first pass) | route-6 |
| gclk insertion delay / skew at SS, routed | 350 ps / 80 ps | 417.7 ps / 145.2 ps (extracted) | route-6 |
| gclk skew at TT and FF, routed | 80 ps | 122.4 ps and 112.1 ps | route-6 |
| gclk insertion delay / skew at SS, tree only | 350 ps / 80 ps | 368.3 ps / 103.2 ps (placement parasitics) | cts-5, commit f446551 |
| fclk insertion delay / skew at SS, routed | 350 ps / 80 ps | 172.2 ps / 41.3 ps | route-6 |
| regional gate output spread at SS, routed | 30 ps | 20.3 ps | route-6 |
| gclk flops behind regional gates | at least 85% | 97.5% | route-6 |
| SLVT share of cells | at most 35% | 6.0% (90,302 cells) | route-6, `flow/report_timing.tcl` |
| starting utilisation of the L | 54% | 53.9% synthesised, 58.2% routed | place-7, route-6 |
| static IR drop per rail | 3% | 1.94% VDD, 0.91% VSS | sign-off of route-6 |
| scan shift through every chain | all chains | 8 of 8, 14,851 of 14,851 flops | `make scan` on route-6 |
| `records_per_lane_cycle` | at least 1.0 | 1.0003 | sign-off `bench`, route-6 |
| cells (buffers and ties aside) | 1.5 x 100,000 at most | 79,586 | sign-off `size`, route-6 |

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
- the scan shift simulation through all eight chains (`make scan`), on the routed database of route-6, and its
  two failing netlists (`make scan-case`);
- first synthesis with both lane counts (104,189 cells with two lanes, 87,222 with one; `LANES` = 1);
- constraints for `func` and `shift`, with port budgets from the mean clock arrival and a reason on every
  exception;
- the flow from synthesis to GDS in one pass (route-6), with no overflow at global route and no violation
  after detailed route, and the whole `signoff run` on its result, recorded (runs/route-6.rst); the earlier
  routing studies are in runs/place-7.rst, runs/route-2.rst, runs/route-4.rst, runs/route-5.rst and
  runs/signoff-route-5.rst;
- scan chains stitched through one local tree after another, which cut the hold buffers at the tree from
  5,263 to 3,355, and hold met at every corner at sign-off;
- the gclk trunk, gate row and branch trim, and the clock measurement; R11 and R12 have their runs in the
  review table;
- `make views` (hand-off views; run on a clock-tree database only) and `make signoff` (flow, ECO, sign-off and
  the project's own scripts; its parts before the ECO's routing were run one by one on route-6, never as one
  command);
- the SLVT limit in the timing report, seen to fail on a database with 52.6% SLVT
  (runs/ci-checks-failing-cases.rst).

Open:
- setup at SS in `func` (-83.6 ps) and signal slew (276 pins): the post-route ECO repairs both on the
  extracted routed design, but its routing session (37 GB in the router's first pass) left 2,740 nets open
  and ended in a segmentation fault (runs/route-6.rst), so `make eco`, and with it `make signoff`, fails as it
  stands; the ECO's figures after repair come from global-route parasitics;
- the gclk trunk misses its limits: 417.7 ps of insertion delay and 145.2 ps of skew at SS on route-6, and
  368.3 ps and 103.2 ps already on the tree. The trim sizes 34 of the 51 register heads down to BUFx4, which
  then drive branches of up to 200 um and lose 60 to 90 ps on the routed wire, and the context regions' local
  trees spread up to 79 ps once routed (runs/route-6.rst). Strong heads with a repeater on the long branches,
  a trim in fine steps at the branch ends and smaller context trees are the next changes; the ECO's flavour
  trim cannot recover this much;
- clock slew at TT on 107 pins of the lane's local trees (187 ps against 60 ps);
- `scan_out[4]` is driven straight by its chain's last flop, whose port buffer repair removed; the stitch now
  puts a buffer, kept from repair, before every scan output (tried on a placed database, not yet run through
  the flow);
- the DRC faults of the grid's M5 to M8 via stacks: the 0.544 um M8 straps (commit 0ff5069) passed both rules
  on a floorplan, and need a routed run;
- the hand-off views on the routed design, and `make signoff` as one command;
- the LEF abstract blocks the notch, because the database obstructs it; the top needs the notch free for the
  binner's vertex cache;
- the size: 79,586 cells at sign-off (buffers and ties aside) against the planned 50,000, mostly registers;
- CI (`make test`) takes 29 minutes (clean clone of ff6ffe5 with an empty HOME, passed) against the 20-minute
  aim, most of it global placement and detailed placement with setup repair;
- the unit bench of the write side (`tests/unit/run_write_side.sh`) is not in `make test`;
- the RTL's own assertions run only in Verilator with `--assert`, which the sign-off bench does not set;
- the four-state simulation runs on a rewritten copy of the RTL, because Icarus 13 cannot read some of it;
- the packer's two slot paths (`rtl/psw_packer.sv`) repeat each other.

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
