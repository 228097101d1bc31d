# Bergamot-PSW

Bergamot-PSW is the compressed parameter stream writer of one geometry front end of a tile-based GPU. It takes
two 96-bit records per cycle from the binner on `gclk` (900 MHz), delta-codes each record against the previous
record of its bin, packs the codes into per-bin 16-byte chunks in four context and four tail SRAM banks, and
writes them to memory over a 128-bit AXI4 write port on `fclk` (700 MHz) behind a two-clock FIFO. It is one flat
block in ASAP7, taken from SystemVerilog to GDS with OpenROAD-flow-scripts and the project's own floorplan, power
grid, clock and repair scripts.

![Placed layout, run place-7](doc/images/placed.png)

The picture is the placed design of run place-7 (commit 6708f07): the L with the notch to the north-east, the
four context SRAMs along the north edge of the west arm, the four tail SRAMs under the notch and the two FIFO
register files south-centre.

## State

The design is not signed off. The RTL is frozen (below). The flow reaches global routing with no overflow
(run route-4), and detailed routing of that database, with the macros moved onto the M4 tracks, ended with no
violation after 101 minutes (run route-5: 26,996 violations after the first pass, none after the ninth
iteration, 618 mm of wire). The GDS merge and the whole `signoff run` on the routed database were not
finished in this session; the flow's finish stage wrote `6_final.odb` and `6_final.gds` at the end of it,
unchecked. Each figure below names the run that made it,
from commits 6708f07 to 167e544, and runs/runs.csv lists every run with its commit.

| target | limit | measured | run |
|---|---|---|---|
| placed setup slack at SS, gclk, func (ideal clocks) | no negative slack after the tree | +42.7 ps (+48.3 ps with the macros on the M4 tracks, place-8) | place-7, commit 6708f07 (also the CI run of 0a02a83); place-8, CI run of 167e544 |
| placed setup slack at SS, fclk, func (ideal clocks) | the same | +120.2 ps | place-7 |
| placed setup slack at SS, scan_clk, shift | the same | +5332.2 ps | place-7 |
| setup slack at SS after global-route repair, func | no negative slack | +0.3 ps (global-route parasitics) | route-4, commit a53eee7 |
| hold slack at FF after global-route repair | no negative slack | 24.7 ps inside the 15 ps repair margin, on a scan input | route-4 |
| detailed routing violations | none | 0 | route-5, database of commit a53eee7 with the macro move of 8a66012 |
| setup and hold on the routed design, func and shift, SS and FF | no negative slack | not measured yet | route-5 |
| gclk insertion delay / skew at SS, routed | 350 ps / 80 ps | 420.3 ps / 154.3 ps (extracted) | route-5 |
| gclk skew at TT and FF, routed | 80 ps | 140.5 ps and 140.6 ps | route-5 |
| fclk insertion delay / skew at SS, routed | 350 ps / 80 ps | 164.3 ps / 34.4 ps | route-5 |
| regional gate output spread at SS, routed | 30 ps | 11.6 ps | route-5 |
| gclk insertion delay / skew at SS, tree only | 350 ps / 80 ps | 349.0 ps / 82.3 ps (placement parasitics); 351.2 ps / 100.7 ps on the placement with the macros on the tracks | cts-3, commit f3e485d; cts-4, commit 167e544 |
| gclk insertion delay / skew at TT and FF | 350 ps / 80 ps | 283.1 / 76.8 ps and 249.1 / 79.1 ps | cts-3 |
| gclk flops behind regional gates | at least 85% | 97.5% | cts-3 |
| SLVT share of cells | at most 35% | 5.0% placed | place-7 |
| starting utilisation of the L | 54% | 53.9% synthesised, 56.4% placed | place-7 |
| static IR drop per rail | 3% | not measured yet | needs the routed design |
| `records_per_lane_cycle` | at least 1.0 | 1.0003 | `make test`, workload run, CI run of 0a02a83 |
| cells (synthesised) | 1.5 x 100,000 at most | 87,534 | sign-off `size` on place-7 |

The clock figures come from `scripts/measure_clocks.tcl`, on the routed database of route-5 with extracted
parasitics and on the clock tree databases with placement parasitics.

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
- the scan shift simulation through all eight chains of the scan-inserted netlist (`make scan`, 14,851 flops,
  runs/scan-shift.rst, on the place-5 database), and its two failing netlists (`make scan-case`);
- first synthesis with both lane counts (104,189 cells with two lanes, 87,222 with one; `LANES` = 1);
- constraints for `func` and `shift`, with port budgets from the mean clock arrival and a reason on every
  exception; sign-off's `size`, `structure`, `equiv`, `rtl`, `crossings` (after two names that matched no
  crossing left the list) and `gatesim` (24 of 24) pass on the place-7 netlist;
- the flow through placement with its CI checks, and global routing with no overflow (runs place-7 and
  route-4): the plan's packer region and the grid's M6 straps were removed after a global-route study of
  place-5 (runs/place-7.rst), the trims moved to the branch ends (runs/route-2.rst), the clock wire rule taken
  off before routing (route-3) and the macros moved onto the M4 tracks (runs/route-4.rst);
- the gclk trunk, gate row and branch trim, and the clock measurement; R11 and R12 have their runs in the
  review table;
- `make views` (hand-off views; run on a clock-tree database only) and `make signoff` (written, not yet run
  to its end);
- the SLVT limit in the timing report, seen to fail on a database with 52.6% SLVT
  (runs/ci-checks-failing-cases.rst).

Open:
- the GDS and the whole `signoff run` in both modes at every corner on the routed database of route-5, with
  runs/signoff.csv and signoff/pending; static IR drop, the hand-off views, the scan shift simulation and the
  clock measurement on the routed design, and R11's routed figure; detailed routing takes 101 minutes and
  31 GB on 8 threads, and the hold repair at global route took 45 minutes for 39 buffers;
- the gclk trunk misses its limits on wires: 420.3 ps of insertion delay and 154.3 ps of skew at SS in
  route-5, because the trunk was designed for the double-width wire rule that routing could not keep; the
  fill cells of the route stage are on no supply net (sign-off `grid` on `5_route.odb`);
- before routing, the gclk skew at SS misses 80 ps: 82.3 ps in run cts-3 and 100.7 ps in cts-4 (with 351.2 ps of insertion
  delay against 350 ps), with placement parasitics, against 71.7 and 81.3 ps in cts-1 and cts-2; the trim
  after the head, which cleared the global route, balances the branches only to 24 ps steps (85 ps on fclk),
  and a finer trim that does not stack cells at the gate row is the next change (runs/route-2.rst);
- about 5,000 hold buffers go in at the tree, mostly on scan links between clock regions, and the hold repair at
  global route left scan inputs inside its margin; chains ordered by clock region would need fewer;
- the database of route-5 carries a one-off move of the macros (`flow/eco_macro_rise.tcl`); the flow from the
  new macro placement has been run through placement only (place-8);
- the LEF abstract blocks the notch, because the database obstructs it; the top needs the notch free for the
  binner's vertex cache;
- the size: 87,534 synthesised cells against the planned 50,000, mostly registers;
- CI (`make test`) takes 29 to 31 minutes (clean clones of 0a02a83 and 167e544, both passed) against the
  20-minute aim, most of it global placement and detailed placement with setup repair; the run of 8a66012
  failed on the macro grid rule of the CI checks, which the macros' track rise broke (fixed in 167e544);
- the unit bench of the write side (`tests/unit/run_write_side.sh`) is not in `make test`;
- the RTL's own assertions run only in Verilator with `--assert`, which the sign-off bench does not set;
- the four-state simulation runs on a rewritten copy of the RTL, because Icarus 13 cannot read some of it;
- the packer's two slot paths (`rtl/psw_packer.sv`) and the net walks of `flow/clock_trunk.tcl` and
  `scripts/measure_clocks.tcl` repeat each other.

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
`build/flow`; `make flow-report` prints the placed timing summary.

`make signoff` runs the flow from synthesis to GDS, then `signoff run` over every check, and the project's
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
