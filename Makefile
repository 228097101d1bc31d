# Bergamot-PSW build and test entry points

PYTHON ?= python3
BUILD := build
SIGNOFF_CONFIG := signoff/bergamot_psw.toml
WRITE_SIDE_RTL := rtl/psw_sync.sv rtl/psw_regfile_128x64.sv rtl/psw_sram_256x128.sv rtl/psw_seal_queue.sv \
	rtl/psw_burst_builder.sv rtl/psw_async_fifo.sv rtl/psw_axi_writer.sv rtl/psw_clock_gate.sv \
	rtl/psw_clock_mux.sv rtl/psw_reset_sync.sv
CELL_MODELS := $(wildcard models/*.sv)

.PHONY: test lock lint

# CI TEST
TEST_STEPS := lock lint

test: $(TEST_STEPS)
	@echo "make test: $(words $(TEST_STEPS)) passed, 0 failed"

lock:
	signoff run $(SIGNOFF_CONFIG) --only lock --out $(BUILD)/signoff_lock

# RTL LINT
lint:
	@for top in psw_burst_builder psw_async_fifo psw_axi_writer psw_reset_sync psw_clock_gate psw_clock_mux; do \
		echo "lint $$top"; \
		verilator --lint-only --timing --top-module $$top $(WRITE_SIDE_RTL) $(CELL_MODELS) || exit 1; \
	done
