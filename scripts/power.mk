# ==============================================================================
# power.mk   Idle and workload power by group at TT
# ==============================================================================

POWER_DIR      := $(BUILD_DIR)/power
# A sign-off run gives the netlist, the layout, the TT parasitics and the
# workload's power by instance. Each run's idle window has its own folder.
POWER_RUN      ?= $(SIGNOFF_OUT)/genzano_dve
IDLE_DIR       ?= $(POWER_DIR)/idle
IDLE_NETLIST   := $(POWER_RUN)/layout/final.v
IDLE_CELLS     := $(IDLE_DIR)/cells.v
IDLE_SOURCES   := tb/models/fakeram_256x64.sv model/dve_ref_pkg.sv \
                  tests/idle/genzano_dve_idle_tb.sv tests/idle/idle_power_window.sv
IDLE_RUNARGS   := +test=idle +period_ns=0.7407
IDLE_JOBS      := 4
# The idle target is held only on request (IDLE_TARGET=1)
IDLE_TARGET    ?=
SRAM_LIBERTY   := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

.PHONY: power-idle power-workload

# ------------------------------------------------------------------------------
# Idle window on the sign-off run's netlist
# ------------------------------------------------------------------------------

$(IDLE_CELLS): $(IDLE_NETLIST) scripts/liberty_cells.py
	mkdir -p $(IDLE_DIR)
	python3 scripts/liberty_cells.py --netlist $(IDLE_NETLIST) --output $@ $(SCAN_LIBERTY)

include tools/idle_sim.mk

# Every pin takes its activity from the dumped window, and the power is read
# at TT with the sign-off run's parasitics
power-idle: $(IDLE_DIR)/window.vcd $(IDLE_DIR)/window.txt scripts/vcd_activity.py scripts/idle_power.tcl
	read from to < $(IDLE_DIR)/window.txt; \
	python3 scripts/vcd_activity.py $(IDLE_DIR)/window.vcd --scope idle_power_window.bench.dut \
	  --from-ns $$from --to-ns $$to --output $(IDLE_DIR)/activity.tcl
	POWER_DEF=$(POWER_RUN)/layout/final.def POWER_SPEF=$(POWER_RUN)/parasitics/TT.spef \
	  POWER_ACTIVITY=$(IDLE_DIR)/activity.tcl POWER_OUT=$(IDLE_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(LAYOUT_TOOL) -threads $(IDLE_JOBS) -exit scripts/idle_power.tcl > $(IDLE_DIR)/power.log 2>&1 \
	  || { tail -n 20 $(IDLE_DIR)/power.log; exit 1; }
	grep '^idle power' $(IDLE_DIR)/power.log
	! grep '^idle power' $(IDLE_DIR)/power.log | grep -v 'from user$$' \
	  || { echo "power-idle: input pins without activity from the dump"; exit 1; }
	python3 scripts/power_groups.py $(IDLE_DIR)/instances.tsv $(IDLE_DIR)/sram_clocks.tsv \
	  --liberty $(SRAM_LIBERTY) --label "the idle window" $(if $(IDLE_TARGET),--idle-target) > $(IDLE_DIR)/groups.txt; \
	  status=$$?; cat $(IDLE_DIR)/groups.txt; exit $$status

# ------------------------------------------------------------------------------
# Workload, from the sign-off run's own power by instance
# ------------------------------------------------------------------------------

power-workload:
	mkdir -p $(POWER_DIR)
	python3 scripts/power_groups.py $(POWER_RUN)/power/instances.tsv $(POWER_RUN)/activity/activity.tcl \
	  --liberty $(SRAM_LIBERTY) --label "the workload" | tee $(POWER_DIR)/workload.txt
