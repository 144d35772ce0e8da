# ==============================================================================
# checks.mk   Floorplan, scan, Vt, clock and final database checks
# ==============================================================================

CHECK_DIR      ?= $(BUILD_DIR)/checks
CHECK_DEF      ?= $(PLACED_DEF)
NETLIST_DEF    ?= $(FINAL_DEF)
LAYOUT_NETLIST := $(CHECK_DIR)/genzano_dve_layout.v

# Recovered mix of the specification, held only on request (VT_MIX_HOLD=1)
VT_MAX_SLVT    := 25
VT_MIN_RVT     := 35
VT_MIX_HOLD    ?=

# Steps of make ci, in order
CI_STEPS       := check bench-lanes place final check-flow equiv early check-floorplan

.PHONY: check-floorplan check-floorplan-cases check-flow check-clocks check-clocks-cases vt-mix report-hold \
        report-hold-paths

# ------------------------------------------------------------------------------
# Floorplan and scan
# ------------------------------------------------------------------------------

FLOORPLAN_CHECK = DEF_FILE=$(1) SYNTH_NETLIST=$(SYNTH_NETLIST) FLOW_CONFIG=flow/config.mk \
  openroad -no_init -exit scripts/check_floorplan.tcl > $(2) 2>&1

check-floorplan: $(CHECK_DEF) $(SYNTH_NETLIST)
	@mkdir -p $(CHECK_DIR)
	@$(call FLOORPLAN_CHECK,$(CHECK_DEF),$(CHECK_DIR)/floorplan.log); status=$$?; \
	  grep -E '^(PASS|FAIL|INFO|check_floorplan)|^Error' $(CHECK_DIR)/floorplan.log; \
	  if [ $$status -ne 0 ]; then echo "check-floorplan: exit $$status, see $(CHECK_DIR)/floorplan.log"; fi; \
	  exit $$status

# Each damaged copy of the placed DEF must fail on its own item
check-floorplan-cases: $(PLACED_DEF) $(SYNTH_NETLIST)
	@mkdir -p $(CHECK_DIR)/cases
	tclsh tests/cases/damage_def.tcl $(PLACED_DEF) $(CHECK_DIR)/cases > $(CHECK_DIR)/cases/cases.txt
	@failed=0; \
	while read -r name item; do \
	  $(call FLOORPLAN_CHECK,$(CHECK_DIR)/cases/$$name.def,$(CHECK_DIR)/cases/$$name.log); status=$$?; \
	  if [ $$status -eq 1 ] && grep -q "^FAIL  $$item " $(CHECK_DIR)/cases/$$name.log; then \
	    echo "caught  $$name: $$(grep -m1 "^FAIL  $$item " $(CHECK_DIR)/cases/$$name.log)"; \
	  else \
	    echo "missed  $$name: exit $$status, no FAIL on $$item"; failed=1; \
	  fi; \
	done < $(CHECK_DIR)/cases/cases.txt; \
	exit $$failed

# ------------------------------------------------------------------------------
# Final database
# ------------------------------------------------------------------------------

FLOW_CHECK_DEF ?= $(FINAL_DEF)
PENDING_FILE   ?= signoff/pending

# Run in the layout tool, because OpenROAD takes minutes to read the SDC's
# port budgets and to check the grid of this design
check-flow: $(FLOW_CHECK_DEF)
	@mkdir -p $(CHECK_DIR)
	@DEF_FILE=$(FLOW_CHECK_DEF) RESULTS_DIR=$(FLOW_DIR) REPORTS_DIR=$(FLOW_DIR)/reports PENDING_FILE=$(PENDING_FILE) \
	  SDC_FUNC=$(SDC_FUNC) SDC_SHIFT=$(SDC_SHIFT) NUM_CORES=4 \
	  $(LAYOUT_TOOL) -exit scripts/check_flow.tcl > $(CHECK_DIR)/flow.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|PENDING|NOTE|check_flow)|^Error' $(CHECK_DIR)/flow.log; \
	  if [ $$status -ne 0 ]; then echo "check-flow: exit $$status, see $(CHECK_DIR)/flow.log"; fi; \
	  exit $$status

# ------------------------------------------------------------------------------
# Clocks of a routed database
# ------------------------------------------------------------------------------

CLOCK_CHECK_DB  ?= $(FLOW_DIR)/8_final.odb
CLOCK_CHECK_DIR ?= $(CHECK_DIR)/clocks
CLOCK_CASE_DIR  ?= $(CHECK_DIR)/clock_cases

# Pairs of item and limit in ps that replace limits of the scan arrivals in
# scripts/check_clocks.tcl, such as SCAN_LIMITS='scan_en/flop/ss 1200'
SCAN_LIMITS     ?=

CLOCK_CHECK = DB_FILE=$(1) OUT_DIR=$(2) SDC_FUNC=$(SDC_FUNC) SDC_SHIFT=$(SDC_SHIFT) SCAN_LIMITS='$(3)' NUM_CORES=4 \
  $(LAYOUT_TOOL) -exit scripts/check_clocks.tcl > $(2)/clocks.log 2>&1

check-clocks: $(CLOCK_CHECK_DB)
	@mkdir -p $(CLOCK_CHECK_DIR)
	@$(call CLOCK_CHECK,$(CLOCK_CHECK_DB),$(CLOCK_CHECK_DIR),$(SCAN_LIMITS)); status=$$?; \
	  grep -E '^(PASS|FAIL|INFO|check_clocks)|^Error' $(CLOCK_CHECK_DIR)/clocks.log; \
	  if [ $$status -ne 0 ]; then echo "check-clocks: exit $$status, see $(CLOCK_CHECK_DIR)/clocks.log"; fi; \
	  exit $$status

# Limits of 100 ps, under any arrival that scan_en or scan_mode can have here
SCAN_CASE_ITEMS  := scan_en/flop/ss scan_en/flop/ff scan_en/gate/ss scan_en/gate/ff scan_mode/ss scan_mode/ff
SCAN_CASE_LIMITS := $(foreach item,$(SCAN_CASE_ITEMS),$(item) 100)

# Each damaged copy of the database must fail on every item listed for it,
# and the undamaged one on every scan arrival under SCAN_CASE_LIMITS. The
# copies take about 230 MB each.
check-clocks-cases: $(CLOCK_CHECK_DB)
	@mkdir -p $(CLOCK_CASE_DIR)
	@SOURCE_DB=$(CLOCK_CHECK_DB) CASE_DIR=$(CLOCK_CASE_DIR) \
	  $(LAYOUT_TOOL) -exit tests/cases/damage_clocks.tcl > $(CLOCK_CASE_DIR)/damage.log 2>&1 \
	  || { tail -20 $(CLOCK_CASE_DIR)/damage.log; exit 1; }
	@echo "scan_limits $(SCAN_CASE_ITEMS)" >> $(CLOCK_CASE_DIR)/cases.txt
	@failed=0; \
	while read -r name items; do \
	  mkdir -p $(CLOCK_CASE_DIR)/$$name; \
	  if [ $$name = scan_limits ]; then \
	    $(call CLOCK_CHECK,$(CLOCK_CHECK_DB),$(CLOCK_CASE_DIR)/$$name,$(SCAN_CASE_LIMITS)) < /dev/null; status=$$?; \
	  else \
	    $(call CLOCK_CHECK,$(CLOCK_CASE_DIR)/$$name.odb,$(CLOCK_CASE_DIR)/$$name,$(SCAN_LIMITS)) < /dev/null; status=$$?; \
	  fi; \
	  for item in $$items; do \
	    if [ $$status -eq 1 ] && grep -qE "^FAIL +$$item " $(CLOCK_CASE_DIR)/$$name/clocks.log; then \
	      echo "caught  $$name: $$(grep -m1 -E "^FAIL +$$item " $(CLOCK_CASE_DIR)/$$name/clocks.log)"; \
	    else \
	      echo "missed  $$name: exit $$status, no FAIL on $$item"; failed=1; \
	    fi; \
	  done; \
	done < $(CLOCK_CASE_DIR)/cases.txt; \
	exit $$failed

# ------------------------------------------------------------------------------
# Hold repair account
# ------------------------------------------------------------------------------

HOLD_DB  ?= $(FLOW_DIR)/9_recover.odb
HOLD_DIR ?= $(CHECK_DIR)/hold

# Hold buffers of release 1.1, the bound on the recovered database in all,
# at the SRAM write pins and between core_clk registers
HOLD_MAX_TOTAL ?= 925
HOLD_MAX_SRAM  ?= 372
HOLD_MAX_CORE  ?= 30

# Hold buffers of each repair call, from the stage logs, and the buffers of
# the database by the group of their endpoints
report-hold: $(HOLD_DB)
	@mkdir -p $(HOLD_DIR)
	python3 tools/hold_calls.py cts=$(FLOW_DIR)/5_cts.log route=$(FLOW_DIR)/6_route.log \
	  eco=$(FLOW_DIR)/7_eco.log > $(HOLD_DIR)/calls.txt
	@DB_FILE=$(HOLD_DB) SDC_FUNC=$(SDC_FUNC) HOLD_TABLE=$(HOLD_DIR)/groups.txt NUM_CORES=4 \
	  HOLD_MAX_TOTAL=$(HOLD_MAX_TOTAL) HOLD_MAX_SRAM=$(HOLD_MAX_SRAM) HOLD_MAX_CORE=$(HOLD_MAX_CORE) \
	  $(LAYOUT_TOOL) -threads 4 -exit scripts/hold_account.tcl > $(HOLD_DIR)/groups.log 2>&1; status=$$?; \
	  cat $(HOLD_DIR)/calls.txt; if [ -f $(HOLD_DIR)/groups.txt ]; then cat $(HOLD_DIR)/groups.txt; fi; \
	  grep -E '^(PASS|FAIL)' $(HOLD_DIR)/groups.log; \
	  if [ $$status -ne 0 ]; then tail -n 5 $(HOLD_DIR)/groups.log; echo "report-hold: exit $$status"; fi; \
	  exit $$status

# Clock arrivals and hold figures of sampled hold-buffer paths at FF, by group
HOLD_PATH_SAMPLES ?= 8

report-hold-paths: $(HOLD_DB) report-hold
	DB_FILE=$(HOLD_DB) SDC_FUNC=$(SDC_FUNC) SDC_SHIFT=$(SDC_SHIFT) HOLD_NAMES=$(HOLD_DIR)/groups.txt.names \
	  HOLD_PATHS=$(HOLD_DIR)/paths.txt HOLD_SAMPLES=$(HOLD_PATH_SAMPLES) NUM_CORES=4 \
	  $(if $(HOLD_SPEF),SPEF_FF=$(HOLD_SPEF)) \
	  $(LAYOUT_TOOL) -threads 4 -exit scripts/hold_paths.tcl > $(HOLD_DIR)/paths.log 2>&1 || \
	  { grep -E '^FAIL' $(HOLD_DIR)/paths.log; tail -n 5 $(HOLD_DIR)/paths.log; exit 1; }
	@cat $(HOLD_DIR)/paths.txt

# ------------------------------------------------------------------------------
# Netlist of the placed design
# ------------------------------------------------------------------------------

# The copy without scan outputs is what the equivalence check compares
$(LAYOUT_NETLIST) $(CHECK_DIR)/equiv/in/netlist.v &: $(NETLIST_DEF) scripts/write_netlist.tcl
	@mkdir -p $(CHECK_DIR)/equiv/in
	DEF_FILE=$(NETLIST_DEF) NETLIST=$(LAYOUT_NETLIST) NETLIST_NO_SCAN_OUT=$(CHECK_DIR)/equiv/in/netlist.v \
	  openroad -no_init -exit scripts/write_netlist.tcl > $(CHECK_DIR)/netlist.log 2>&1 \
	  || { tail -20 $(CHECK_DIR)/netlist.log; exit 1; }

# ------------------------------------------------------------------------------
# Vt mix
# ------------------------------------------------------------------------------

vt-mix: $(CHECK_DEF)
	tclsh scripts/vt_mix.tcl $(if $(VT_MIX_HOLD),-hold) -max_slvt $(VT_MAX_SLVT) -min_rvt $(VT_MIN_RVT) $(CHECK_DEF)

# ------------------------------------------------------------------------------
# Clock gate enables
# ------------------------------------------------------------------------------

GATE_DB  ?= $(FLOW_DIR)/8_final.odb
GATE_DIR ?= $(CHECK_DIR)/gates

# Setup at SS and hold at FF at the enable of every clock gate, extracted
.PHONY: report-gates
report-gates: $(GATE_DB)
	@mkdir -p $(GATE_DIR)
	DB_FILE=$(GATE_DB) SDC_FUNC=$(SDC_FUNC) PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=4 \
	  $(LAYOUT_TOOL) -threads 4 -exit scripts/gate_enables.tcl > $(GATE_DIR)/gates.log 2>&1 || \
	  { tail -n 5 $(GATE_DIR)/gates.log; exit 1; }
	@sed -n '/^gate /,$$p' $(GATE_DIR)/gates.log

# ------------------------------------------------------------------------------
# Clock arrival by sink group
# ------------------------------------------------------------------------------

CLOCK_GROUP_DB  ?= $(FLOW_DIR)/9_recover.odb
CLOCK_GROUP_DIR ?= $(CHECK_DIR)/clock_groups

.PHONY: report-clock-groups
report-clock-groups: $(CLOCK_GROUP_DB)
	@mkdir -p $(CLOCK_GROUP_DIR)
	@DB_FILE=$(CLOCK_GROUP_DB) SDC_FUNC=$(SDC_FUNC) PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=4 \
	  GROUP_TABLE=$(CLOCK_GROUP_DIR)/groups.txt \
	  $(LAYOUT_TOOL) -threads 4 -exit scripts/clock_groups.tcl > $(CLOCK_GROUP_DIR)/groups.log 2>&1 || \
	  { grep -E '^FAIL' $(CLOCK_GROUP_DIR)/groups.log; tail -n 5 $(CLOCK_GROUP_DIR)/groups.log; exit 1; }
	@cat $(CLOCK_GROUP_DIR)/groups.txt
