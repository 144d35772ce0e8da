# ============================================================================
# bench.mk   Build and run the testbench of genzano_dve
# ============================================================================

# Lanes of the design under test. The bench may not override the design's
# parameters, so another count is built from a copy of the top whose default
# is changed.
BENCH_LANES  ?= 2
BENCH_DIR    := build/bench$(if $(filter-out 2,$(BENCH_LANES)),_lanes$(BENCH_LANES))
BENCH_TOP    := genzano_dve_tb
BENCH_PERIOD := 0.7407
BENCH_JOBS   := 4

BENCH_RTL    := rtl/dve_tables_pkg.sv $(filter-out rtl/dve_tables_pkg.sv,$(wildcard rtl/*.sv))
ifneq ($(BENCH_LANES),2)
BENCH_RTL    := $(filter-out rtl/genzano_dve.sv,$(BENCH_RTL)) $(BENCH_DIR)/genzano_dve.sv

$(BENCH_DIR)/genzano_dve.sv: rtl/genzano_dve.sv
	mkdir -p $(BENCH_DIR)
	sed 's/parameter int LANES = 2$$/parameter int LANES = $(BENCH_LANES)/' $< > $@
	grep -q 'parameter int LANES = $(BENCH_LANES)$$' $@
endif
BENCH_FILES  := tb/models/fakeram_256x64.sv tb/models/ICGx2_ASAP7_75t_R.sv \
                model/dve_ref_pkg.sv tb/genzano_dve_tb.sv

# Checks on RTL signals, left out where the bench runs on a netlist
BENCH_DEFINES := +define+BENCH_HIERARCHY_CHECKS

# A run is a test name, with its seed after a colon where it needs one
BENCH_RUNS   := workload backpressure malformed interlock readback commit \
                core_reset hclk_reset both_resets malformed:2 interlock:3 \
                both_resets:4

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

$(BENCH_DIR)/obj/bench: $(BENCH_RTL) $(BENCH_FILES)
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing --timescale 1ns/1ps \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-ZERODLY \
	  --x-initial unique --x-assign unique \
	  --top-module $(BENCH_TOP) -Mdir $(BENCH_DIR)/obj -o bench $(BENCH_DEFINES) \
	  --build-jobs $(BENCH_JOBS) -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	  $(BENCH_RTL) $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 \
	  || { tail -n 20 $(BENCH_DIR)/build.log; exit 1; }

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# A run passes when BENCH PASS is its last line before the simulator's summary
.PHONY: bench
bench: $(BENCH_DIR)/obj/bench
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  test=$${run%%:*}; seed=$${run#*:}; [ "$$seed" = "$$run" ] && seed=1; \
	  log=$(BENCH_DIR)/run.$$test.$$seed.log; \
	  $(BENCH_DIR)/obj/bench +test=$$test +seed=$$seed +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' $$log; then \
	    echo "PASS $$test seed $$seed"; \
	  else \
	    echo "FAIL $$test seed $$seed: $$(grep -m 1 'BENCH FAIL' $$log)"; failed=1; \
	  fi; \
	done; \
	exit $$failed

# ----------------------------------------------------------------------------
# Other lane counts
# ----------------------------------------------------------------------------

# The block is built at two lanes, and the RTL accepts two to five. At three
# lanes and more the write queue fills its second entry, which two lanes never do.
BENCH_OTHER_LANES := 3 4 5

.PHONY: bench-lanes
bench-lanes:
	@for lanes in $(BENCH_OTHER_LANES); do \
	  $(MAKE) --no-print-directory bench BENCH_LANES=$$lanes > build/bench_lanes$$lanes.log 2>&1 & \
	done; \
	failed=0; \
	for lanes in $(BENCH_OTHER_LANES); do \
	  wait -n || failed=1; \
	done; \
	for lanes in $(BENCH_OTHER_LANES); do \
	  echo "lanes $$lanes"; grep -E '^(PASS|FAIL) ' build/bench_lanes$$lanes.log || { tail -n 20 build/bench_lanes$$lanes.log; failed=1; }; \
	done; \
	exit $$failed
