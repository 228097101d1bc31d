# Bergamot-PSW

Bergamot-PSW is the compressed parameter stream writer of one geometry front end of a tile-based GPU. It takes
two 96-bit records per cycle from the binner on `gclk` (900 MHz), delta-codes each record against the previous
record of its bin, packs the codes into per-bin 16-byte chunks in four context and four tail SRAM banks, and
writes them to memory over a 128-bit AXI4 write port on `fclk` (700 MHz) behind a two-clock FIFO. It is one flat
block in ASAP7, taken from SystemVerilog to GDS with OpenROAD-flow-scripts and the project's own floorplan, power
grid, clock and repair scripts.

![Routed layout, run route-9](doc/images/routed.png)

The picture is the routed design of run route-9 after its post-route ECO (commit bfadf41, runs/route-9.rst),
from the flow's final report: the L with the notch to the north-east, under the M8 and M9 supply straps. The
context SRAMs stand along the north edge of the west arm, the tail SRAMs under the notch and the FIFO register
files south-centre.

## State

The design is not signed off. The RTL is frozen (below). Run route-9 was `make signoff` on a clean clone of
commit bfadf41: the flow from synthesis to GDS, the post-route ECO with its whole detailed route, the final
report and GDS, and `signoff run --record`, whose verdict is SIGNOFF OPEN: 26 groups pass, among them setup and
hold in both modes at SS, TT and FF, signal slew, routing, DRC, LVS, IR drop and the port buffers, and the
clock group is open on clock slew at TT (2 pins, 68.5 ps against 60 ps). The gclk trunk meets every limit on
the tree but misses insertion delay and skew once routed, and the gate output spread came out 0.2 ps over its
limit after the ECO's routing. Every miss stands in `signoff/pending` with its figure, and runs/signoff.csv
holds route-9's figures. Each figure below names its run; runs/runs.csv lists every run with its commit.

| target | limit | measured | run |
|---|---|---|---|
| setup slack, SS, TT and FF, both modes, routed and extracted, 5% OCV | no negative slack | met (+22.1 ps worst) | sign-off of route-9 |
| hold slack, SS, TT and FF, both modes | no negative slack | met (+3.0 ps worst) | sign-off of route-9 |
| signal slew, capacitance, fanout | kit and sign-off limits | met | sign-off of route-9 |
| clock slew at TT | 60 ps | 2 pins over, worst 68.5 ps (tail bank 0's local tree); route-8: 139 pins, 161.7 ps | sign-off of route-9 |
| DRC (no class of error beyond a stock block's) | none | pass | sign-off of route-9 |
| LVS, grid, port buffers | pass | pass (the kit has no antenna rules) | sign-off of route-9 |
| detailed routing violations | none | 0 (base route and the ECO's route) | route-9 and its sign-off |
| gclk insertion delay / skew at SS, routed | 350 ps / 80 ps | 391.8 ps / 130.5 ps (extracted) | route-9 |
| gclk skew at TT and FF, routed | 80 ps | 112.7 ps and 105.1 ps | route-9 |
| gclk insertion delay / skew at SS, tree only | 350 ps / 80 ps | 341.3 ps / 70.5 ps (placement parasitics) | cts-11 (route-9's tree) |
| fclk insertion delay / skew at SS, routed | 350 ps / 80 ps | 170.0 ps / 40.2 ps | route-9 |
| regional gate output spread at SS, routed | 30 ps | 30.2 ps (28.9 ps before the ECO's route) | route-9 |
| gclk flops behind regional gates | at least 85% | 97.5% | route-9 |
| SLVT share of cells | at most 35% | 6.4% (89,334 cells) | route-9, `flow/report_timing.tcl` |
| starting utilisation of the L | 54% | 53.9% synthesised, 58.2% routed | place-7, route-9 |
| static IR drop per rail | 3% | 2.23% VDD, 1.65% VSS | sign-off of route-9 |
| scan shift through every chain | all chains | 8 of 8, 14,851 of 14,851 flops | `make scan` on route-9 |
| `records_per_lane_cycle` | at least 1.0 | 1.0003 | sign-off `bench`, route-9 |
| cells (buffers and ties aside) | 1.5 x 100,000 at most | 79,586 | sign-off `size`, route-9 |

The clock figures come from `scripts/measure_clocks.tcl` with the 5% derates, on the routed database with
extracted parasitics, on a globally routed database with its global-route parasitics, and on the clock tree
database with placement parasitics. The utilisation and SLVT share come from `flow/report_timing.tcl`
(`REPORT_STAGE=final`). Its `func` slack figures at SS equal sign-off's since it reads its extracted SPEF
(runs/hold-compare.rst); its `shift` figures read the kit's clock gate arcs and are not sign-off figures.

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
  (17 of 17 items), mutants (both bars met) and coverage (98.4% of lines, 98.2% of branches), all in
  `make test`, coverage included from the freeze on;
- the four-state reset simulation in Icarus (`make fourstate`), which found `axi_wlast` without a reset (fixed);
- the scan shift simulation through all eight chains (`make scan`), on the routed databases of route-6 to
  route-8, and its two failing netlists (`make scan-case`);
- first synthesis with both lane counts (104,189 cells with two lanes, 87,222 with one; `LANES` = 1);
- constraints for `func` and `shift`, with port budgets from the mean clock arrival and a reason on every
  exception;
- `make signoff` from a clean checkout: flow, post-route ECO with its routing, GDS, `signoff run --record` and
  the project's scripts, in 3 hours 8 minutes; it ends with status 2 on the clock measurement's misses
  (route-9, runs/route-9.rst);
- the flow from synthesis to GDS (route-6 to route-9), with no overflow at global route, and the whole
  `signoff run` on each result (runs/route-9.rst, runs/route-8.rst, runs/route-7.rst, runs/route-6.rst);
  the earlier routing studies are in runs/place-7.rst, runs/route-2.rst, runs/route-4.rst, runs/route-5.rst
  and runs/signoff-route-5.rst;
- setup and hold at every corner in both modes: met at sign-off on route-9 after the post-route ECO (8 slew
  buffers, 1 hold buffer, all nets routed again), with a 30 ps setup margin in global route's repair;
- signal slew: met on route-8 with a 20% slew and capacitance margin in global route's repair (route-7: 68
  pins over);
- hold of the FIFO synchronisers in shift mode: met on route-8 with 30 ps more margin on their first stages in
  the flow's constraints (route-7: -5.5 ps on 9 endpoints);
- detailed routing without violations (route-8; route-7 left 2 M2 spacing faults);
- the grid's via stacks: with the 0.544 um M8 straps DRC passes on the routed design (route-6: 570 faults);
- the held buffer before every scan output: the port buffer check passes;
- the gclk trunk, gate row, branch repeaters and branch trim, and the clock measurement, which also reads a
  globally routed database (its estimate at global route came within 7 ps of insertion and 10 ps of skew of
  the extracted route-8); every clock limit is met on the tree (cts-7, cts-11); R11 and R12 have their runs in
  the review table;
- clock leaves split to 20 um with their buffers at the centre of their registers (commit 052b6d5): clock pins
  over 60 ps at TT from 149 to 12 at global route (cts-8 against cts-11), and from 139 to 2 at sign-off
  (route-8 against route-9);
- the hand-off views (`make views`, one mode and corner a session): GDS, LEF, netlists, SPEF, the scan chain
  list, and Liberty and constraints of both modes at SS, TT and FF, with every port budget as a number; the 24
  unannotated drivers are the unread inputs `bin_rec0[83:72]` and `bin_rec1[83:72]`; on route-9's ECO database
  (commit bfadf41) the LEF and GDS read back clean (`make views-check`, 13 of 13) and the SS Liberty model
  matches the flat routed timing within 3 ps in setup at every checked port and in hold at every input
  (doc/integration.rst); both checks fail on their broken inputs (`make views-case`);
- the SLVT limit in the timing report, seen to fail on a database with 52.6% SLVT
  (runs/ci-checks-failing-cases.rst).

Open:
- clock slew at TT: 2 pins of tail bank 0's local tree at 68.5 ps against 60 ps (route-9); the other slow
  clock pins in the project's measurement are macro clock pins at the ends of their own branches (up to 77.8 ps
  at TT), whose end buffers the trim sizes from BUFx2 to BUFx8;
- the regional gate output spread: 30.2 ps at SS against 30 ps after the ECO's whole detailed route (28.9 ps
  before it, route-9); the incremental ECO route kept 28.9 ps on a copy, to be confirmed by a full run;
- the gclk trunk misses its limits once routed: 391.8 ps of insertion delay and 130.5 ps of skew at SS on
  route-9 (route-8: 389.9 and 125.8), although the tree meets them (341.3 and 70.5, cts-11). On the global
  routes the local trees below the branch ends run 10 to 50 ps slower than their estimate, branch by branch,
  so the branch middles spread from 313 to 392 ps at SS (runs/route-8.rst). Five trunk designs (cts-3 to
  cts-5, cts-7, cts-11) have missed the routed limits. A second branch trim on the global routes brought the
  gclk branch middles to 361-385 ps at SS there, but both trials stopped the flow's repair with `EST-0104`, so
  it is not in the flow (doc/clocking.rst); the insertion delay needs a shorter trunk besides;
- the ECO now routes only its changed nets among the kept wires (commit 075abb8, runs/eco-route.rst): on a
  copy of route-9 it gave 0 violations in 45.2 minutes with 4 threads and kept the gate output spread at
  28.9 ps, but it has not been through `make signoff`; its first two passes still visit every tile, so it
  needs about 30 GB like the whole re-route, which stays as the fallback;
- `flow/report_timing.tcl` in `shift` reads hold +6.7 ps at SS on route-9 where sign-off reads +25.0 ps,
  because sign-off reads the clock gates' arcs without their `when` conditions (runs/hold-compare.rst); its
  -37.4 ps on 8 gclk endpoints in `func` came from timing without wires and is fixed;
- the ECO's flavour trim of the clock branches made timing worse on both routed runs and is left out unless
  `ECO_BRANCH_TRIM` is 1;
- the size: 79,586 cells at sign-off (buffers and ties aside) against the planned 50,000, mostly registers;
- the Liberty models carry only the late clock-to-output delay (`write_timing_model`), so hold at the top's
  registers that capture the block's outputs is 14.5 to 88.3 ps optimistic at SS (all 13 checked outputs,
  `bin_ready` worst; `scripts/check_liberty.py` on route-9's ECO); those registers need the netlist and SPEF;
- with `scan_en` held at 1, OpenSTA stops every clock behind the regional gates, because the kit's ICG gives
  `GCLK` the function `(!VDD) + (VSS)`: with the shift constraints 16,185 endpoints, among them 13,923 of the
  14,851 `SI` pins, are unconstrained in plain OpenSTA on route-9's ECO, while sign-off reports none; the shift
  Liberty models are written with `scan_en` free to avoid it, and the constraints are unchanged;
- the unit bench of the write side (`tests/unit/run_write_side.sh`) is not in `make test`;
- the RTL's own assertions run only in Verilator with `--assert`, which the sign-off bench does not set;
- the four-state simulation runs on a rewritten copy of the RTL, because Icarus 13 cannot read some of it;
- the packer's two slot paths (`rtl/psw_packer.sv`) repeat each other;
- the five mutants that survive the sign-off's mutation run (both bars met) have no stronger test yet.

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
simulation, mutants and coverage. A clean clone of commit 72f7834 with an empty HOME passed it in 13 minutes
on an idle machine, one of commit 740848d in 21 minutes beside other runs, and one of commit 64125da in 16
minutes. CI runs `.ci/run`, which
installs pytest and calls `make test`. `make place`, `make cts`, `make route` and `make finish` run the flow to each stage in
`build/flow`, and `make eco` runs the post-route ECO into the flow variant `eco`; `make flow-report` prints the
placed timing summary.

`make signoff` runs the flow from synthesis through the ECO to GDS, then `signoff run --record` over every
check, and the project's own measurements: the clock figures at SS, TT and FF (`scripts/measure_clocks.tcl`), the utilisation of the L
and the SLVT share with the routed timing at SS (`flow/report_timing.tcl`), the scan shift simulation, the
four-state simulation, the hand-off views (`make views`, into `build/views/`) and their checks (`make
views-check`). It runs outside CI; on a
clean clone of commit bfadf41 it took 3 hours 8 minutes with 8 threads (run route-9).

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
| `scripts/` | the floorplan check, the clock measurement and the checks of the hand-off views |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | run table and run records |
