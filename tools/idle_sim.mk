# ============================================================================
# idle_sim.mk   Idle window of a sign-off netlist in the simulator
# ============================================================================

# The netlist runs from X in four states, with cell models from Liberty.
# The first run must pass and gives the window, the second dumps it.
$(IDLE_DIR)/window.vcd $(IDLE_DIR)/window.txt &: $(IDLE_CELLS) $(IDLE_NETLIST) $(IDLE_SOURCES)
	mkdir -p $(IDLE_DIR)
	printf '%s\n' $(IDLE_CELLS) $(IDLE_SOURCES) $(IDLE_NETLIST) > $(IDLE_DIR)/files.f
	poppy sim -f $(IDLE_DIR)/files.f -nospecify --top idle_power_window --timescale 1ns/1ps \
	  --seed 1 --threads $(IDLE_JOBS) --build-threads $(IDLE_JOBS) --cache $(IDLE_DIR)/cache \
	  $(IDLE_RUNARGS) > $(IDLE_DIR)/bench.log 2>&1 || { tail -n 20 $(IDLE_DIR)/bench.log; exit 1; }
	grep -v '^- ' $(IDLE_DIR)/bench.log | tail -n 1 | grep -qx 'BENCH PASS' \
	  || { tail -n 20 $(IDLE_DIR)/bench.log; exit 1; }
	awk '$$1 == "FIGURE" && $$2 == "idle_start_ns" {from = $$3} $$1 == "FIGURE" && $$2 == "idle_end_ns" {to = $$3} \
	  END {if (from == "" || to == "") exit 1; print from, to}' $(IDLE_DIR)/bench.log > $(IDLE_DIR)/window.txt \
	  || { echo "idle window: no FIGURE idle_start_ns and idle_end_ns in $(IDLE_DIR)/bench.log"; exit 1; }
	read from to < $(IDLE_DIR)/window.txt; \
	poppy sim -f $(IDLE_DIR)/files.f -nospecify --top idle_power_window --timescale 1ns/1ps \
	  --seed 1 --threads $(IDLE_JOBS) --build-threads $(IDLE_JOBS) --cache $(IDLE_DIR)/cache \
	  $(IDLE_RUNARGS) +from_ns=$$from +to_ns=$$to +dump=$(IDLE_DIR)/window.vcd \
	  > $(IDLE_DIR)/dump.log 2>&1 || { tail -n 20 $(IDLE_DIR)/dump.log; exit 1; }
	grep -q '^IDLE WINDOW DUMPED' $(IDLE_DIR)/dump.log || { tail -n 20 $(IDLE_DIR)/dump.log; exit 1; }
