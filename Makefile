# Bergamot-PSW build and test entry points

PYTHON ?= python3
BUILD := build
SIGNOFF_CONFIG := signoff/bergamot_psw.toml
RTL := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
CELL_MODELS := $(wildcard models/*.sv)

.PHONY: test lock lint model-test bench mutants coverage fourstate scan scan-case early cases write-side assertions \
	two-lanes two-lanes-case

# CI TEST
# The flow through placement runs beside the simulation checks.
TEST_STEPS := ci-place early lint model-test bench fourstate mutants coverage write-side assertions two-lanes \
	two-lanes-case
TEST_JOBS ?= 3

test:
	$(MAKE) --no-print-directory -j$(TEST_JOBS) --output-sync=target $(TEST_STEPS)
	@echo "make test: $(words $(TEST_STEPS)) passed, 0 failed"

lock:
	signoff run $(SIGNOFF_CONFIG) --only lock --out $(BUILD)/signoff_lock

# RTL LINT
lint:
	verilator --lint-only --timing -Wno-fatal --top-module bergamot_psw $(RTL) $(CELL_MODELS)

# REFERENCE MODEL
model-test:
	$(PYTHON) -m pytest -q tests/model

cases:
	$(PYTHON) model/gen_cases.py

# TESTBENCH ON THE RTL
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff_bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants --out $(BUILD)/signoff_mutants

coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage --out $(BUILD)/signoff_coverage

# The RTL's own assertions live (Verilator --assert) on every bench run, and each one seen to stop a run
# whose internal state the bench forces to break its rule (tests/assert/run.sh).
assertions:
	OUT=$(BUILD)/assertions sh tests/assert/run.sh

# TESTBENCH AT LANES = 2
# The sign-off bench may not override a parameter of dut, so it runs the design at its default of one lane.
# This step runs the twelve runs on a copy of the bench that sets LANES = 2 on dut.
two-lanes:
	$(PYTHON) tests/two_lanes/run.py --out $(BUILD)/two_lanes

# Each change of tests/cases/two_lanes.mutants, made in a copy of the RTL, must fail a run (status 1).
two-lanes-case:
	mutants=$$(grep -v '^#' tests/cases/two_lanes.mutants | cut -f1); \
	test -n "$$mutants" || { echo "two-lanes-case: no mutants listed"; exit 1; }; \
	for mutant in $$mutants; do \
		$(PYTHON) tests/two_lanes/run.py --out $(BUILD)/two_lanes_case/$$mutant --mutant $$mutant; status=$$?; \
		test $$status -eq 1 || { echo "two-lanes-case: mutant $$mutant not caught (status $$status)"; exit 1; }; \
		echo "two-lanes-case: mutant $$mutant caught"; \
	done

# WRITE-SIDE UNIT BENCH (Verilator): burst builder, two-clock FIFO and AXI writer against a random AXI slave
write-side:
	BUILD_DIR=$(BUILD)/unit_write bash tests/unit/run_write_side.sh

# Constraints and taps of the placed database, in every mode and corner
early: place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_WORK)/placed.odb

# FOUR-STATE RESET SIMULATION (Icarus)
fourstate:
	OUT=$(BUILD)/fourstate sh tests/fourstate/run.sh

# SCAN SHIFT SIMULATION (Icarus)
# SCAN_DB may also be a Verilog netlist.
SCAN_DB ?= $(FLOW_FINAL)/6_final.odb

scan:
	$(PYTHON) tests/scan/run.py $(SCAN_DB) --out $(BUILD)/scan

# The shift simulation must fail on each netlist that it breaks itself, with its own
# summary and status 1.
scan-case:
	mkdir -p $(BUILD)/scan_case
	for fault in cut scan-enable; do \
		$(PYTHON) tests/scan/run.py $(SCAN_DB) --out $(BUILD)/scan_case/$$fault --fault $$fault \
			> $(BUILD)/scan_case/$$fault.log 2>&1; status=$$?; \
		cat $(BUILD)/scan_case/$$fault.log; \
		grep -qE '^scan: [0-9]+ passed, [1-9][0-9]* failed' $(BUILD)/scan_case/$$fault.log && test $$status -eq 1 || exit 1; \
	done

# PHYSICAL FLOW
include flow/flow.mk
