# ============================================================================
# poppy.mk   Four-state run of the workload test in Poppy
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
