# Bergamot-PSW

Bergamot-PSW is the compressed parameter stream writer of one geometry front end of a tile-based GPU. It takes
two 96-bit records per cycle from the binner on `gclk` (900 MHz), delta-codes each record against the previous
record of its bin, packs the codes into per-bin 16-byte chunks in four context and four tail SRAM banks, and
writes them to memory over a 128-bit AXI4 write port on `fclk` (700 MHz) behind a two-clock FIFO. It is one flat
block in ASAP7, taken from SystemVerilog to GDS with OpenROAD-flow-scripts and the project's own floorplan, power
grid, clock and repair scripts.

There is no layout picture yet: the flow has not placed the design.

## State

The design is not signed off, and no flow run has produced a figure yet.

| target | limit | measured | run |
|---|---|---|---|
| setup and hold, func and shift, SS and FF | no negative slack | not run | |
| gclk insertion delay / skew | 350 ps / 80 ps | not run | |
| fclk insertion delay / skew | 350 ps / 80 ps | not run | |
| regional gate output spread | 30 ps | not run | |
| gclk flops behind regional gates | at least 85% | not run | |
| SLVT share of cells | at most 35% | not run | |
| starting utilisation | 54% | not run | |
| static IR drop per rail | 3% | not run | |
| `records_per_lane_cycle` | at least 1.0 | 1.0000 | `make bench`, workload run, commits 1e4ee90 and later |

Done:
- specification (`doc/specification.rst`), interface (`doc/interface.rst`), integration notes and the review
  table with every finding of both reviews (`doc/design_review.rst`);
- the sign-off configuration with the locked limits (`signoff/`);
- the write side RTL: seal queue, burst builder, two-clock FIFO, AXI writer, and the wrappers of the clock gates,
  clock muxes, reset and data synchronisers and both macros, with the project's own models of the two macros.

- the gclk pipeline RTL (parser, context banks, encoder lanes, packer, tail banks, allocator) and the top;
- the Python reference model with its pytest tests (44 pass), the generated test cases, and the self-checking
  testbench of twelve runs, all of which pass on the RTL (`signoff run --only lock,design,bench`, 17 of 17
  items), each checking the memory image and the decoded chains against the model.

Open:
- mutants are not yet in `make test`: their first run had not finished when this README was written;
- the unit bench of the write side (`tests/unit/run_write_side.sh`, passing on seeds 1 to 40) is not run by
  `make test` yet;
- size: a yosys mapping of the write side alone gives 34,854 cells, of which the 26-entry seal queue is 12,834
  (4,721 flops), so the whole block may exceed the planned 50,000 instances; the first synthesis with
  LANES = 2 and 1 will tell, and the seal queue's size is listed against the area estimate of the plan;
- the flow files under `flow/` and the SDC under `constraints/` are first drafts that no run has used yet;
- mutants and coverage;
- constraints, the flow through placement, the LANES cell counts and every figure in the table above;
- clock trunk, scan stitching, routing, GDS and a whole sign-off run;
- coverage and mutants.

## Tools

The project needs the machine's `signoff` command (the sign-off of record: only `SIGNOFF PASS` is signed off),
OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, Yosys with `read_slang`, Verilator 5, Icarus
Verilog, Python 3.11 with pytest, and KLayout.

## Test

```
make test
```

runs a lint of the RTL, the reference model's tests and `signoff run --only lock,design,bench`, which
also compares the sign-off limits with their locked copy. CI runs `.ci/run`, which
installs pytest and calls `make test`.

## Layout of the repository

| folder | holds |
|---|---|
| `doc/` | specification, interface, integration notes, review table |
| `rtl/` | SystemVerilog, one module per file |
| `models/` | simulation models of the two kit macros and of the kit cells that the RTL instantiates |
| `model/` | the Python reference model and the generator of the test cases |
| `tb/` | the self-checking testbench |
| `tests/` | model tests, generated cases, unit benches |
| `constraints/` | SDC by mode |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | run table and run records |
