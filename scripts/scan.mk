# ============================================================================
# scan.mk   Flush of every scan chain on the placed netlist
# ============================================================================

SCAN_DIR      := build/dft/scan
SCAN_DB       := $(FLOW_DIR)/4_place.odb
SCAN_NETLIST  := $(SCAN_DIR)/genzano_dve_scan.v
SHIFT_NETLIST := $(SCAN_DIR)/genzano_dve_shift.v
SCAN_CHAINS   := $(SCAN_DIR)/chains.txt
SCAN_CELLS    := $(SCAN_DIR)/cells.v
SCAN_BENCH    := tests/scan/scan_flush_tb.sv
SCAN_MODELS   := tb/models/fakeram_256x64.sv
SCAN_JOBS     := 4

SCAN_LIBERTY  := $(foreach group,SEQ INVBUF SIMPLE AO OA,$(foreach vt,R L SL, \
                   $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_2*.lib*)))

# ----------------------------------------------------------------------------
# Netlists and chain list
# ----------------------------------------------------------------------------

$(SCAN_NETLIST) $(SHIFT_NETLIST) $(SCAN_CHAINS) &: $(SCAN_DB) scripts/scan_netlist.tcl
	mkdir -p $(SCAN_DIR)
	PLACED_DB=$(SCAN_DB) SCAN_NETLIST=$(SCAN_NETLIST) SHIFT_NETLIST=$(SHIFT_NETLIST) \
	  SCAN_CHAINS=$(SCAN_CHAINS) $(LAYOUT_TOOL) -threads $(SCAN_JOBS) -exit scripts/scan_netlist.tcl \
	  > $(SCAN_DIR)/netlist.log 2>&1 || { tail -n 20 $(SCAN_DIR)/netlist.log; rm -f $(SCAN_CHAINS); exit 1; }
	grep -E '^(scan|shift) ' $(SCAN_DIR)/netlist.log

# ----------------------------------------------------------------------------
# Cell models and build
# ----------------------------------------------------------------------------

$(SCAN_CELLS): $(SHIFT_NETLIST) scripts/liberty_cells.py
	python3 scripts/liberty_cells.py --netlist $(SHIFT_NETLIST) --output $@ $(SCAN_LIBERTY)

$(SCAN_DIR)/obj/flush: $(SCAN_CELLS) $(SHIFT_NETLIST) $(SCAN_MODELS) $(SCAN_BENCH)
	verilator --binary --timing --timescale 1ns/1ps \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-LATCH -Wno-COMBDLY \
	  --x-initial unique --x-assign unique \
	  --top-module scan_flush_tb -Mdir $(SCAN_DIR)/obj -o flush \
	  --build-jobs $(SCAN_JOBS) -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	  $(SCAN_CELLS) $(SCAN_MODELS) $(SHIFT_NETLIST) $(SCAN_BENCH) > $(SCAN_DIR)/build.log 2>&1 \
	  || { tail -n 20 $(SCAN_DIR)/build.log; exit 1; }

# ----------------------------------------------------------------------------
# Flush
# ----------------------------------------------------------------------------

# Every flop starts from a random value, so the chains hold no pattern before
# the first segment has filled them
.PHONY: scan-flush
scan-flush: $(SCAN_DIR)/obj/flush $(SCAN_CHAINS)
	$(SCAN_DIR)/obj/flush +chains=$(SCAN_CHAINS) +verilator+rand+reset+2 +verilator+seed+1 \
	  > $(SCAN_DIR)/flush.log 2>&1 || { tail -n 30 $(SCAN_DIR)/flush.log; exit 1; }
	grep -E '^chain|cycles of' $(SCAN_DIR)/flush.log
	grep -v '^- ' $(SCAN_DIR)/flush.log | tail -n 1 | grep -qx 'SCAN FLUSH PASS' \
	  || { tail -n 30 $(SCAN_DIR)/flush.log; exit 1; }
