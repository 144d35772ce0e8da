# ============================================================================
# four_state.mk   Four-state runs in the simulator
# ============================================================================

POPPY_DIR := build/bench/poppy

.PHONY: bench-poppy
bench-poppy: $(BENCH_RTL) $(BENCH_FILES)
	mkdir -p $(POPPY_DIR)
	printf '%s\n' $(BENCH_RTL) $(BENCH_FILES) > $(POPPY_DIR)/files.f
	poppy sim -f $(POPPY_DIR)/files.f --top $(BENCH_TOP) --timescale 1ns/1ps \
	  --seed 1 --threads 4 --build-threads 4 --cache $(POPPY_DIR)/cache \
	  +test=workload +period_ns=$(BENCH_PERIOD) > $(POPPY_DIR)/workload.log 2>&1 \
	  || { tail -n 20 $(POPPY_DIR)/workload.log; exit 1; }
	grep -v '^- ' $(POPPY_DIR)/workload.log | tail -n 1 | grep -qx 'BENCH PASS' \
	  || { tail -n 20 $(POPPY_DIR)/workload.log; exit 1; }

# ----------------------------------------------------------------------------
# Unknown outputs after reset
# ----------------------------------------------------------------------------

XCHECK_DIR   := build/dft/xcheck
XCHECK_RTL   := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
XCHECK_FILES := $(wildcard tb/models/*.sv) tests/xcheck/xcheck_tb.sv

# Every register starts unknown, as poppy runs in four states from X
.PHONY: xcheck
xcheck: design.json $(XCHECK_RTL) $(XCHECK_FILES)
	mkdir -p $(XCHECK_DIR)
	printf '%s\n' $(XCHECK_RTL) $(XCHECK_FILES) > $(XCHECK_DIR)/files.f
	poppy sim -f $(XCHECK_DIR)/files.f --top xcheck_tb --timescale 1ns/1ps \
	  --seed 1 --threads 4 --build-threads 4 --cache $(XCHECK_DIR)/cache \
	  > $(XCHECK_DIR)/xcheck.log 2>&1 || { tail -n 20 $(XCHECK_DIR)/xcheck.log; exit 1; }
	grep -v '^- ' $(XCHECK_DIR)/xcheck.log | tail -n 2
	grep -v '^- ' $(XCHECK_DIR)/xcheck.log | tail -n 1 | grep -qx 'XCHECK PASS' \
	  || { tail -n 20 $(XCHECK_DIR)/xcheck.log; exit 1; }
